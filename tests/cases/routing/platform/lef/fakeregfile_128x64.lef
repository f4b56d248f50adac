# Hand-written test input for the routing check, named like the kit's file, with a few figures typed in.
# The M4 track of rd_out[0] (0.048 to 0.072 um) and the height and end inset of the M4 supply straps
# (0.096 and 0.048 um) are taken from the ASAP7 platform's abstract of fakeregfile_128x64
# (PIN rd_out[0], PIN VSS, PIN VDD). The outline is 2 by 3 um, where the kit's is 8.36 by 33.6 um, and the pin
# is on the east edge, where the kit's pins are on the west edge.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeregfile_128x64
  FOREIGN fakeregfile_128x64 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 2.000 BY 3.000 ;
  CLASS BLOCK ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 1.9 0.048 2.000 0.072 ;
    END
  END rd_out[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.5 1.952 0.596 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 1.0 1.952 1.096 ;
    END
  END VDD
  OBS
    LAYER M1 ;
    RECT 0 0 2.000 3.000 ;
    LAYER M3 ;
    RECT 0 0 2.000 3.000 ;
  END
END fakeregfile_128x64

END LIBRARY
