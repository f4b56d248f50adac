VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yushan_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 100 BY 1 STEP 54 0 ;
TRACKS Y 18 DO 138 STEP 36 LAYER M2 ;
TRACKS X 24 DO 208 STEP 48 LAYER M4 ;
VIAS 1 ;
    - via1_demo + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1000 1080 ) N ;
    - u_inv_a INVx1_ASAP7_75t_L + PLACED ( 1108 1080 ) N ;
    - u_inv_b INVx1_ASAP7_75t_R + PLACED ( 1270 1080 ) N ;
    - tile_rst_n\[0\]$_buf_ BUFx2_ASAP7_75t_SL
      + PLACED ( 1432 1350 ) FS ;
    - u_tie TIEHIx1_ASAP7_75t_L + PLACED ( 1648 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -4900 -48 ) ( 4900 48 )
        + FIXED ( 5000 4548 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M4 ( -4900 -48 ) ( 4900 48 )
        + FIXED ( 5000 4248 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 1212 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 0 12 )
        + PLACED ( 10000 1212 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 6400 1350 )
      NEW M4 96 + SHAPE STRIPE ( 100 4548 ) ( 9900 4548 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 6400 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1620 ) ( 6400 1620 )
      NEW M4 96 + SHAPE STRIPE ( 100 4248 ) ( 9900 4248 ) ;
END SPECIALNETS
NETS 5 ;
    - din ( PIN din ) ( u_inv_a A ) + USE SIGNAL
      + ROUTED M4 ( 0 1212 ) ( 1144 * )
      NEW M3 ( 1144 1212 ) ( * 1188 )
      NEW M2 ( 1144 1188 ) VIA23 ;
    - n1 ( u_inv_a Y ) ( u_inv_b A ) + USE SIGNAL
      + ROUTED M2 ( 1144 1188 ) ( 1306 * ) ;
    - n2 ( u_inv_b Y ) ( tile_rst_n\[0\]$_buf_ A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( tile_rst_n\[0\]$_buf_ Y ) + USE SIGNAL
      + ROUTED M4 ( 1500 1212 ) ( 10000 * ) ;
    - tie_spare ( u_tie H ) + USE SIGNAL ;
END NETS
END DESIGN
