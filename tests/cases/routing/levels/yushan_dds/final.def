VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yushan_dds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 5000 1080 N DO 80 BY 1 STEP 54 0 ;
TRACKS X 24 DO 832 STEP 48 LAYER M4 ;
GCELLGRID X 0 DO 10 STEP 4000 ;
COMPONENTS 8 ;
    - u_scheduler.u_queue.u_memory.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN + HALO 2000 2000 2000 2000 ;
    - u_scheduler.u_table.u_memory.u_macro fakeram_256x64 + FIXED ( 0 8000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_scheduler.u_refresh.u_memory.u_macro fakeregfile_128x64 + FIXED ( 0 14000 ) E + HALO 2000 2000 2000 2000 ;
    - u_tile_0 yushan_tile + FIXED ( 10000 1080 ) FS + HALO 540 540 540 540 ;
    - u_tile_1 yushan_tile + FIXED ( 20000 1080 ) FS + HALO 540 540 540 540 ;
    - u_tile_2 yushan_tile + FIXED ( 20000 6080 ) FN + HALO 540 540 540 540 ;
    - u_inv_c INVx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -800 -100 ) ( 800 100 )
        + FIXED ( 35000 29800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M4 ( -800 -100 ) ( 800 100 )
        + FIXED ( 38000 29800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 6500 ) N ;
    - dac_valid + NET dac_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 7000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 4000 6000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 100 4548 ) ( 39900 4548 )
      NEW M4 96 + SHAPE STRIPE ( 100 9548 ) ( 39900 9548 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M4 96 + SHAPE STRIPE ( 100 4248 ) ( 39900 4248 ) ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_tile_0 core_clk ) ( u_tile_1 core_clk )
      ( u_tile_2 core_clk ) + USE CLOCK
      + ROUTED M4 ( 0 6500 ) ( 25000 * )
      NEW M3 ( 15000 6500 ) ( * 6080 )
      NEW M3 ( 25000 6500 ) ( * 6080 ) ;
    - _05017_ ( u_tile_1 chain_bus_in[0] ) ( u_tile_0 chain_bus_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 20100 3172 ) ( 19900 * ) ;
    - _05018_ ( u_tile_2 chain_bus_in[0] ) ( u_tile_1 chain_bus_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 29950 3172 ) ( 30500 * )
      NEW M3 ( 30500 3172 ) ( * 7988 )
      NEW M4 ( 30500 7988 ) ( 20050 * ) ;
    - q0 ( u_scheduler.u_queue.u_memory.u_macro rd_out[0] ) ( u_inv_c A ) + USE SIGNAL
      + ROUTED M4 ( 3950 60 ) ( 6036 * )
      NEW M3 ( 6036 60 ) ( * 1188 ) ;
    - dac_valid ( PIN dac_valid ) ( u_inv_c Y ) + USE SIGNAL
      + ROUTED M4 ( 0 7000 ) ( 6144 * )
      NEW M3 ( 6144 7000 ) ( * 1188 ) ;
    - table_spare ( u_scheduler.u_table.u_memory.u_macro rd_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
