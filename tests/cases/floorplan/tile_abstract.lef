VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO yushan_tile
  FOREIGN yushan_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 43.2 BY 86.4 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.788 0 22.812 0.2 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.028 0 23.052 0.2 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
     RECT 0 0 43.2 86.4 ;
    LAYER M6 ;
     RECT 0 0 43.2 86.4 ;
  END
END yushan_tile

END LIBRARY
