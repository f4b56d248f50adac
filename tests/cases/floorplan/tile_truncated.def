# The good tile cut off in its PINS section.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yushan_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 40 BY 16 STEP 54 270 ;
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
    - sum_reg_16 SDFHx1_ASAP7_75t_L + PLACED ( 1134 6480 ) N ;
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
        + LAYER M6 ( -1080 -144 ) ( 1080 144 )
        + FIXED ( 2160 5400 ) N ;
    - chain_bus_in[0] + NET chain_bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6156 ) N ;
    - chain_bus_out[0] + NET chain_bus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 6380 6156 ) N ;
    - chain_sum_in[0] + NET chain_sum_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6252 ) N ;
    - chain_sum_in[1] + NET chain_sum_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6348 ) N ;
