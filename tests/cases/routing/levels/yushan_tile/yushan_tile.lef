VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO yushan_tile
  FOREIGN yushan_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 10.000 BY 5.000 ;
  PIN chain_bus_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.896 0.1 1.92 ;
    END
  END chain_bus_in[0]
  PIN chain_bus_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.9 1.896 10 1.92 ;
    END
  END chain_bus_out[0]
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 4.99 0 5.014 0.1 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.1 4.5 9.9 4.596 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.1 4.2 9.9 4.296 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10 5 ;
    LAYER M2 ;
      RECT 0 0 10 5 ;
  END
END yushan_tile

END LIBRARY
