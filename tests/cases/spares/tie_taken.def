VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 1620 ) ;
ROW ROW_0 coresite 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 coresite 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 coresite 0 1350 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_ram sram + FIXED ( 0 0 ) N + HALO 540 540 540 540 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 19872 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_R + PLACED ( 7560 810 ) FS ;
    - u_inv_4 INVx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_inv_5 INVx1_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - u_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 12960 270 ) FS ;
    - u_nand_2 NAND2x1_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
    - u_nand_3 NAND2x1_ASAP7_75t_R + PLACED ( 15120 810 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 17280 1350 ) FS ;
    - spare_c0_sdfh_1 SDFHx1_ASAP7_75t_R + PLACED ( 10260 540 ) N ;
    - spare_c0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 10260 810 ) FS ;
    - spare_c0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 10638 810 ) FS ;
    - spare_tie_c0_lo TIELOx1_ASAP7_75t_R + PLACED ( 11664 540 ) N ;
    - spare_tie_c0_hi TIEHIx1_ASAP7_75t_R + PLACED ( 11880 540 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - in ( PIN in ) ( u_inv_0 A ) ( u_ram A ) ;
    - n0 ( u_inv_0 Y ) ( u_nand_0 A ) ( u_nand_0 B ) ;
    - out ( PIN out ) ( u_nand_0 Y ) ;
    - tie_0 ( u_tie_0 L ) ;
    - spare_c0_tielo ( spare_tie_c0_lo L ) ( spare_c0_sdfh_1 CLK ) ( spare_c0_sdfh_1 D ) ( spare_c0_sdfh_1 SE )
      ( spare_c0_sdfh_1 SI ) ( spare_c0_nand2_1 A ) ( spare_c0_nand2_1 B ) ( spare_c0_inv_1 A ) ( u_inv_1 A ) ;
END NETS
END DESIGN
