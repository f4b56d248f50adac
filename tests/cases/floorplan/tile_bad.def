# The good tile with one fault for each check: 12 rows instead of 16, a die 1.5 times as tall as wide,
# chain_bus_in[0] and chain_bus_out[0] on M5, chain_sum_out[1] one M4 track above its partner, scan_en on
# the west edge, core_clk 2.74 um from the centre, VSS on M5 and one flip-flop without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yushan_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 9720 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 40 BY 12 STEP 54 270 ;
COMPONENTS 23 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2430 ) N ;
    - sum_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 1134 2160 ) N ;
    - sum_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 1134 2430 ) N ;
    - sum_reg_2 SDFHx1_ASAP7_75t_L + PLACED ( 1134 2700 ) N ;
    - sum_reg_3 SDFHx1_ASAP7_75t_L + PLACED ( 1134 2970 ) N ;
    - sum_reg_4 SDFHx1_ASAP7_75t_L + PLACED ( 1134 3240 ) N ;
    - sum_reg_5 SDFHx1_ASAP7_75t_L + PLACED ( 1134 3510 ) N ;
    - sum_reg_6 SDFHx1_ASAP7_75t_L + PLACED ( 1134 3780 ) N ;
    - sum_reg_7 SDFHx1_ASAP7_75t_L + PLACED ( 1134 4050 ) N ;
    - sum_reg_8 SDFHx1_ASAP7_75t_L + PLACED ( 1134 4320 ) N ;
    - sum_reg_9 SDFHx1_ASAP7_75t_L + PLACED ( 1134 4590 ) N ;
    - sum_reg_10 SDFHx1_ASAP7_75t_L + PLACED ( 1134 4860 ) N ;
    - sum_reg_11 SDFHx1_ASAP7_75t_L + PLACED ( 1134 5130 ) N ;
    - sum_reg_12 SDFHx1_ASAP7_75t_L + PLACED ( 1134 5400 ) N ;
    - sum_reg_13 SDFHx1_ASAP7_75t_L + PLACED ( 1134 5670 ) N ;
    - sum_reg_14 SDFHx1_ASAP7_75t_L + PLACED ( 1134 5940 ) N ;
    - sum_reg_15 SDFHx1_ASAP7_75t_L + PLACED ( 1134 6210 ) N ;
    - sum_reg_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 1134 6480 ) N ;
    - port_buffer_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 2160 ) N ;
    - port_buffer_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 2430 ) N ;
    - port_buffer_2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 2700 ) N ;
    - port_buffer_3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 2970 ) N ;
END COMPONENTS
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1080 -144 ) ( 1080 144 )
        + FIXED ( 2160 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -144 -1080 ) ( 144 1080 )
        + FIXED ( 2160 5400 ) N ;
    - chain_bus_in[0] + NET chain_bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6156 ) N ;
    - chain_bus_out[0] + NET chain_bus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -100 -12 ) ( 100 12 )
        + FIXED ( 6380 6156 ) N ;
    - chain_sum_in[0] + NET chain_sum_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6252 ) N ;
    - chain_sum_in[1] + NET chain_sum_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6348 ) N ;
    - chain_sum_out[0] + NET chain_sum_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 6380 6252 ) N ;
    - chain_sum_out[1] + NET chain_sum_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 6380 6396 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 500 100 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3012 100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 3012 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2532 100 ) N ;
    - tile_index[0] + NET tile_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2292 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3492 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3732 100 ) N ;
END PINS
NETS 19 ;
    - scan_en ( PIN scan_en ) ( port_buffer_0 A ) ;
    - scan_en_buffered ( port_buffer_0 Y )
      ( sum_reg_0 SE )
      ( sum_reg_1 SE )
      ( sum_reg_2 SE )
      ( sum_reg_3 SE )
      ( sum_reg_4 SE )
      ( sum_reg_5 SE )
      ( sum_reg_6 SE )
      ( sum_reg_7 SE )
      ( sum_reg_8 SE )
      ( sum_reg_9 SE )
      ( sum_reg_10 SE )
      ( sum_reg_11 SE )
      ( sum_reg_12 SE )
      ( sum_reg_13 SE )
      ( sum_reg_14 SE )
      ( sum_reg_15 SE )
      ( sum_reg_16 SE )
      + USE SIGNAL ;
    - sum_reg_0_qn ( sum_reg_0 QN ) ( sum_reg_0 SI ) + USE SIGNAL ;
    - sum_reg_1_qn ( sum_reg_1 QN ) ( sum_reg_1 SI ) + USE SIGNAL ;
    - sum_reg_2_qn ( sum_reg_2 QN ) ( sum_reg_2 SI ) + USE SIGNAL ;
    - sum_reg_3_qn ( sum_reg_3 QN ) ( sum_reg_3 SI ) + USE SIGNAL ;
    - sum_reg_4_qn ( sum_reg_4 QN ) ( sum_reg_4 SI ) + USE SIGNAL ;
    - sum_reg_5_qn ( sum_reg_5 QN ) ( sum_reg_5 SI ) + USE SIGNAL ;
    - sum_reg_6_qn ( sum_reg_6 QN ) ( sum_reg_6 SI ) + USE SIGNAL ;
    - sum_reg_7_qn ( sum_reg_7 QN ) ( sum_reg_7 SI ) + USE SIGNAL ;
    - sum_reg_8_qn ( sum_reg_8 QN ) ( sum_reg_8 SI ) + USE SIGNAL ;
    - sum_reg_9_qn ( sum_reg_9 QN ) ( sum_reg_9 SI ) + USE SIGNAL ;
    - sum_reg_10_qn ( sum_reg_10 QN ) ( sum_reg_10 SI ) + USE SIGNAL ;
    - sum_reg_11_qn ( sum_reg_11 QN ) ( sum_reg_11 SI ) + USE SIGNAL ;
    - sum_reg_12_qn ( sum_reg_12 QN ) ( sum_reg_12 SI ) + USE SIGNAL ;
    - sum_reg_13_qn ( sum_reg_13 QN ) ( sum_reg_13 SI ) + USE SIGNAL ;
    - sum_reg_14_qn ( sum_reg_14 QN ) ( sum_reg_14 SI ) + USE SIGNAL ;
    - sum_reg_15_qn ( sum_reg_15 QN ) ( sum_reg_15 SI ) + USE SIGNAL ;
    - sum_reg_16_qn ( sum_reg_16 QN ) + USE SIGNAL ;
END NETS
END DESIGN
