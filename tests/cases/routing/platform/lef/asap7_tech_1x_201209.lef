# Hand-written test input for the routing check, named like the kit's file, with a few figures typed in.
# The units, the manufacturing grid and the widths and pitches of M1 to M4 are taken from the ASAP7
# technology LEF (UNITS, MANUFACTURINGGRID, layers M1 to M4); M2 has only its inner-track pitch. M1 is
# given as horizontal, where the kit's M1 is vertical. The check reads only the grid from this file.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

PROPERTYDEFINITIONS
  MACRO DesignType STRING ;
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
END M4

END LIBRARY
