# ==============================================================================
# own_checks_sparse_tile.def : sparse tile with mostly SLVT cells
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
END COMPONENTS
END DESIGN
