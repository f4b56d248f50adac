VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_256x64
  FOREIGN fakeram_256x64 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 4.000 BY 4.000 ;
  CLASS BLOCK ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 3.9 0.048 4.000 0.072 ;
    END
  END rd_out[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.5 3.952 0.596 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 1.0 3.952 1.096 ;
    END
  END VDD
  OBS
    LAYER M1 ;
    RECT 0 0 4.000 4.000 ;
    LAYER M3 ;
    RECT 0 0 4.000 4.000 ;
  END
END fakeram_256x64

END LIBRARY
