VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 300000 ) ;
ROW south_0 unit_site 5000 5000 N DO 510 BY 1 STEP 1000 0 ;
ROW south_1 unit_site 5000 10000 FS DO 510 BY 1 STEP 1000 0 ;
ROW south_2 unit_site 5000 15000 N DO 510 BY 1 STEP 1000 0 ;
ROW south_3 unit_site 5000 20000 FS DO 510 BY 1 STEP 1000 0 ;
ROW south_4 unit_site 5000 25000 N DO 510 BY 1 STEP 1000 0 ;
ROW south_5 unit_site 5000 30000 FS DO 510 BY 1 STEP 1000 0 ;
ROW spine_0 unit_site 205000 35000 N DO 30 BY 1 STEP 1000 0 ;
ROW spine_1 unit_site 205000 40000 FS DO 30 BY 1 STEP 1000 0 ;
ROW middle_0 unit_site 5000 135000 N DO 510 BY 1 STEP 1000 0 ;
ROW middle_1 unit_site 5000 140000 FS DO 510 BY 1 STEP 1000 0 ;
ROW middle_2 unit_site 5000 145000 N DO 510 BY 1 STEP 1000 0 ;
ROW middle_3 unit_site 5000 150000 FS DO 510 BY 1 STEP 1000 0 ;
ROW middle_4 unit_site 5000 155000 N DO 510 BY 1 STEP 1000 0 ;
ROW middle_5 unit_site 5000 160000 FS DO 510 BY 1 STEP 1000 0 ;
ROW north_0 unit_site 5000 265000 N DO 510 BY 1 STEP 1000 0 ;
ROW north_1 unit_site 5000 270000 FS DO 510 BY 1 STEP 1000 0 ;
ROW north_2 unit_site 5000 275000 N DO 510 BY 1 STEP 1000 0 ;
ROW north_3 unit_site 5000 280000 FS DO 510 BY 1 STEP 1000 0 ;
ROW north_4 unit_site 5000 285000 N DO 510 BY 1 STEP 1000 0 ;
ROW north_5 unit_site 5000 290000 FS DO 510 BY 1 STEP 1000 0 ;
COMPONENTS 9 ;
- u_partition_sw bp_partition + FIXED ( 5000 35000 ) FS ;
- u_partition_nw bp_partition + FIXED ( 5000 165000 ) N ;
- u_partition_se bp_partition + FIXED ( 315000 35000 ) S ;
- u_partition_ne bp_partition + FIXED ( 315000 165000 ) FN ;
- u_spine_macro spine_macro + FIXED ( 235000 75000 ) N ;
- u_cell_0 unit_cell + PLACED ( 205000 35000 ) N ;
- u_cell_1 unit_cell + PLACED ( 209000 35000 ) N ;
- u_cell_2 unit_cell + PLACED ( 213000 40000 ) FS ;
- u_cell_3 missing_cell + PLACED ( 100000 140000 ) FS ;
END COMPONENTS
END DESIGN
