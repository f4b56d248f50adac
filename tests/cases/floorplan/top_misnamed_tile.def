# The good top with u_tile_9 named u_tile_12.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yushan_dds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 286200 178200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 660 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 21600 86400 N DO 4800 BY 20 STEP 54 270 ;
COMPONENTS 24 ;
    - u_queue fakeram_256x128 + FIXED ( 0 0 ) FN + HALO 2000 2000 2000 2000 ;
    - u_table fakeram_256x64 + FIXED ( 0 86400 ) FN + HALO 2000 2000 2000 2000 ;
    - u_mirror fakeregfile_128x64 + FIXED ( 0 130000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_tile_0 yushan_tile + FIXED ( 21600 0 ) FS + HALO 540 540 540 540 ;
    - u_tile_1 yushan_tile + FIXED ( 64800 0 ) FS + HALO 540 540 540 540 ;
    - u_tile_2 yushan_tile + FIXED ( 108000 0 ) FS + HALO 540 540 540 540 ;
    - u_tile_3 yushan_tile + FIXED ( 151200 0 ) FS + HALO 540 540 540 540 ;
    - u_tile_4 yushan_tile + FIXED ( 194400 0 ) FS + HALO 540 540 540 540 ;
    - u_tile_5 yushan_tile + FIXED ( 237600 0 ) FS + HALO 540 540 540 540 ;
    - u_tile_6 yushan_tile + FIXED ( 237600 91800 ) FN + HALO 540 540 540 540 ;
    - u_tile_7 yushan_tile + FIXED ( 194400 91800 ) FN + HALO 540 540 540 540 ;
    - u_tile_8 yushan_tile + FIXED ( 151200 91800 ) FN + HALO 540 540 540 540 ;
    - u_tile_12 yushan_tile + FIXED ( 108000 91800 ) FN + HALO 540 540 540 540 ;
    - u_tile_10 yushan_tile + FIXED ( 64800 91800 ) FN + HALO 540 540 540 540 ;
    - u_tile_11 yushan_tile + FIXED ( 21600 91800 ) FN + HALO 540 540 540 540 ;
    - top_state_0 SDFHx1_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
    - top_state_1 SDFHx1_ASAP7_75t_L + PLACED ( 17280 1350 ) N ;
    - in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 17280 1620 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 17280 1890 ) N ;
    - channel_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 100008 87480 ) N ;
    - turn_repeater_0 BUFx2_ASAP7_75t_R + PLACED ( 282000 90000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 17280 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 21600 86400 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 100008 86400 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -140000 -800 ) ( 140000 800 )
        + FIXED ( 143100 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -140000 -800 ) ( 140000 800 )
        + FIXED ( 143100 52600 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 89100 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 89484 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 40000 ) N ;
    - dac_valid + NET dac_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 170000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 175000 ) N ;
END PINS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer_0 A ) + USE SIGNAL ;
    - tile_scan_0 ( in_buffer_0 Y ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_1 ( u_tile_0 scan_out[0] ) ( u_tile_1 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_2 ( u_tile_1 scan_out[0] ) ( u_tile_2 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_3 ( u_tile_2 scan_out[0] ) ( u_tile_3 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_4 ( u_tile_3 scan_out[0] ) ( u_tile_4 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_5 ( u_tile_4 scan_out[0] ) ( u_tile_5 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_6 ( u_tile_5 scan_out[0] ) ( u_tile_6 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_7 ( u_tile_6 scan_out[0] ) ( u_tile_7 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_8 ( u_tile_7 scan_out[0] ) ( u_tile_8 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_9 ( u_tile_8 scan_out[0] ) ( u_tile_12 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_10 ( u_tile_12 scan_out[0] ) ( u_tile_10 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_11 ( u_tile_10 scan_out[0] ) ( u_tile_11 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_12 ( u_tile_11 scan_out[0] ) ( top_state_0 SI ) + USE SIGNAL ;
    - top_state_0_qn ( top_state_0 QN ) ( top_state_1 SI ) + USE SIGNAL ;
    - top_state_1_qn ( top_state_1 QN ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
