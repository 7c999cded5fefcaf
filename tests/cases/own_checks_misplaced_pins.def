# ==============================================================================
# own_checks_misplaced_pins.def : top abutment pins off their partners
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270540 180360 ) ;
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 120 91152 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 270420 91472 ) N ;
    - ring_in_cmd[0] + NET ring_in_cmd[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 120 88912 ) N ;
    - ring_out_cmd[0] + NET ring_out_cmd[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -120 -16 ) ( 120 16 )
        + FIXED ( 270420 88912 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 120 94032 ) N ;
    - scan_en_out + NET scan_en_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 268420 94032 ) N ;
END PINS
END DESIGN
