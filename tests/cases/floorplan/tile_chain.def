# Two stitched chains: scan_in[0] through a port buffer, two flip-flops and a lock-up latch to scan_out[0],
# and scan_in[1] through two flip-flops joined by an inverter to scan_out[1].
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yushan_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 12960 ) ;
COMPONENTS 9 ;
    - in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - state_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - state_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 1080 2970 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - state_2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 3510 ) N ;
    - stitch_2 INVx1_ASAP7_75t_R + PLACED ( 2700 3510 ) N ;
    - state_3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3492 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3732 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3972 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 4212 100 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer_0 A ) + USE SIGNAL ;
    - chain_0_in ( in_buffer_0 Y ) ( state_0 SI ) + USE SIGNAL ;
    - state_0_qn ( state_0 QN ) ( state_1 SI ) ( logic_0 A ) + USE SIGNAL ;
    - state_1_qn ( state_1 QN ) ( lockup_0 D ) + USE SIGNAL ;
    - chain_0_out ( lockup_0 Q ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - logic_0_y ( logic_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( state_2 SI ) + USE SIGNAL ;
    - state_2_qn ( state_2 QN ) ( stitch_2 A ) + USE SIGNAL ;
    - stitch_2_y ( stitch_2 Y ) ( state_3 SI ) + USE SIGNAL ;
    - scan_out[1] ( state_3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
