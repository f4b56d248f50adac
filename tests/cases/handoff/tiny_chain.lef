VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_chain
  FOREIGN tiny_chain 0 0 ;
  CLASS BLOCK ;
  SIZE 0.96 BY 2 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.48 0 0.504 0.2 ;
    END
  END clk
  PIN chain_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.984 0.2 1.008 ;
    END
  END chain_in[0]
  PIN chain_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.76 0.984 0.96 1.008 ;
    END
  END chain_out[0]
  PIN chain_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.08 0.2 1.104 ;
    END
  END chain_in[1]
  PIN chain_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.76 1.08 0.96 1.104 ;
    END
  END chain_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.1 0.3 0.86 0.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.1 1.6 0.86 1.7 ;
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
  END
END tiny_chain

END LIBRARY
