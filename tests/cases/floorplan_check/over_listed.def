VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 35000 ) ;
ROW core_0 unit_site 5000 5000 N DO 100 BY 1 STEP 1000 0 ;
ROW core_1 unit_site 5000 10000 FS DO 100 BY 1 STEP 1000 0 ;
ROW core_2 unit_site 5000 15000 N DO 100 BY 1 STEP 1000 0 ;
ROW core_3 unit_site 5000 20000 FS DO 100 BY 1 STEP 1000 0 ;
ROW core_4 unit_site 5000 25000 N DO 100 BY 1 STEP 1000 0 ;
COMPONENTS 15 ;
- u_wide_0 wide_cell + PLACED ( 5000 5000 ) N ;
- u_wide_1 wide_cell + PLACED ( 45000 5000 ) N ;
- u_wide_2 wide_cell + PLACED ( 5000 10000 ) FS ;
- u_wide_3 wide_cell + PLACED ( 45000 10000 ) FS ;
- u_wide_4 wide_cell + PLACED ( 5000 15000 ) N ;
- u_wide_5 wide_cell + PLACED ( 45000 15000 ) N ;
- u_wide_6 wide_cell + PLACED ( 5000 20000 ) FS ;
- u_wide_7 wide_cell + PLACED ( 45000 20000 ) FS ;
- u_wide_8 wide_cell + PLACED ( 5000 25000 ) N ;
- u_wide_9 wide_cell + PLACED ( 45000 25000 ) N ;
- u_cell_0 unit_cell + PLACED ( 85000 5000 ) N ;
- u_cell_1 unit_cell + PLACED ( 89000 5000 ) N ;
- u_cell_2 unit_cell + PLACED ( 93000 5000 ) N ;
- u_cell_3 unit_cell + PLACED ( 97000 5000 ) N ;
- u_cell_4 unit_cell + PLACED ( 101000 5000 ) N ;
END COMPONENTS
END DESIGN
