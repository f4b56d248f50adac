VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS X 80 DO 10 STEP 192 LAYER M7 ;
TRACKS X 144 DO 10 STEP 192 LAYER M7 ;
VIAS 1 ;
    - via6_7_32_288 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 48 48 + ENCLOSURE 11 48 0 11 + ROWCOL 3 1 ;
END VIAS
PINS 1 ;
    - sample_out + NET sample_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -40 ) ( 16 40 )
        + PLACED ( 336 1960 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 2000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 100 + SHAPE STRIPE ( 80 0 ) ( 80 2000 )
      NEW M6 288 + SHAPE STRIPE ( 0 500 ) ( 2000 500 )
      NEW M6 0 + SHAPE STRIPE ( 144 500 ) via6_7_32_288 ;
END SPECIALNETS
NETS 2 ;
    - sample_out ( PIN sample_out )
      + ROUTED M6 ( 100 900 ) ( 272 900 ) VIA67
      NEW M7 ( 272 900 ) ( 272 1960 ) ;
    - bus_a ( PIN bus_a )
      + ROUTED M7 ( 656 100 ) ( 656 700 )
      NEW M7 ( 848 100 0 ) ( 848 700 0 ) ;
END NETS
FILLS 1 ;
    - LAYER M7 RECT ( 448 1200 ) ( 480 1600 ) ;
END FILLS
END DESIGN
