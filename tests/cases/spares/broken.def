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
