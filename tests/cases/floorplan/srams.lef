VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_256x128
  FOREIGN fakeram_256x128 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 16.720 BY 84.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 10.032 0.024 10.056 ;
    END
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 20.016 0.024 20.040 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.216 1.000 16.504 1.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.216 2.000 16.504 2.096 ;
    END
  END VSS
  OBS
    LAYER M1 ;
    RECT 0 0 16.720 84.000 ;
    LAYER M2 ;
    RECT 0 0 16.720 84.000 ;
    LAYER M3 ;
    RECT 0 0 16.720 84.000 ;
    LAYER M4 ;
    RECT 0.024 0 16.720 84.000 ;
  END
END fakeram_256x128

MACRO fakeram_256x64
  FOREIGN fakeram_256x64 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 16.720 BY 42.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 10.032 0.024 10.056 ;
    END
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 20.016 0.024 20.040 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.216 1.000 16.504 1.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.216 2.000 16.504 2.096 ;
    END
  END VSS
  OBS
    LAYER M1 ;
    RECT 0 0 16.720 42.000 ;
    LAYER M2 ;
    RECT 0 0 16.720 42.000 ;
    LAYER M3 ;
    RECT 0 0 16.720 42.000 ;
    LAYER M4 ;
    RECT 0.024 0 16.720 42.000 ;
  END
END fakeram_256x64

MACRO fakeregfile_128x64
  FOREIGN fakeregfile_128x64 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 8.360 BY 33.600 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 10.032 0.024 10.056 ;
    END
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 20.016 0.024 20.040 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.216 1.000 8.144 1.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.216 2.000 8.144 2.096 ;
    END
  END VSS
  OBS
    LAYER M1 ;
    RECT 0 0 8.360 33.600 ;
    LAYER M2 ;
    RECT 0 0 8.360 33.600 ;
    LAYER M3 ;
    RECT 0 0 8.360 33.600 ;
    LAYER M4 ;
    RECT 0.024 0 8.360 33.600 ;
  END
END fakeregfile_128x64

END LIBRARY
