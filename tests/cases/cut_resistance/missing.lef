# A technology whose Via1 has no resistance (Via2 has one): restore_cut_resistance must stop on it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.005 ;

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.16 ;
  SPACING 0.18 ;
  RESISTANCE RPERSQ 0.135 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  SPACING 0.22 ;
  WIDTH 0.19 ;
  # RESISTANCE 20 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
  SPACING 0.21 ;
  RESISTANCE RPERSQ 0.103 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  SPACING 0.22 ;
  WIDTH 0.19 ;
  RESISTANCE 20 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.48 ;
  WIDTH 0.2 ;
  SPACING 0.21 ;
  RESISTANCE RPERSQ 0.103 ;
END Metal3

END LIBRARY
