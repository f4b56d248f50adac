VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 0.96 BY 2 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 0.504 0.128 0.536 ;
    END
  END a
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 0.696 0.128 0.728 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 0.888 0.128 0.92 ;
    END
  END d[1]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1.08 0.128 1.112 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.2 0 0.4 2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0.6 0 0.8 2 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 0.96 2 ;
    LAYER M2 ;
     RECT  0 0 0.96 2 ;
    LAYER M3 ;
     RECT  0 0 0.96 2 ;
    LAYER M4 ;
     RECT  0 0 0.96 2 ;
    LAYER M5 ;
     RECT  0 0 0.96 2 ;
    LAYER M6 ;
     RECT  0 0 0.96 2 ;
    LAYER M7 ;
     RECT  0.064 0 0.16 2 ;
     RECT  0.256 0 0.352 2 ;
     RECT  0.448 0 0.544 2 ;
     RECT  0.64 0 0.736 2 ;
     RECT  0.832 0 0.928 2 ;
    LAYER M8 ;
     RECT  0 0.5 0.96 0.7 ;
  END
END tiny

END LIBRARY
