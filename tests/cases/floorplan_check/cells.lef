VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE unit_site
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 1 BY 5 ;
END unit_site

MACRO unit_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 4 BY 5 ;
  SITE unit_site ;
END unit_cell

MACRO wide_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 40 BY 5 ;
  SITE unit_site ;
END wide_cell

MACRO bp_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200 BY 100 ;
END bp_partition

MACRO spine_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 150 ;
END spine_macro

END LIBRARY
