VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 499392 331200 ) ;
COMPONENTS 9 ;
    - u_slice0 vrc_slice + FIXED ( 0 0 ) N ;
    - u_slice1 vrc_slice + FIXED ( 127344 0 ) N ;
    - u_slice2 vrc_slice + FIXED ( 254688 0 ) N ;
    - u_slice3 vrc_slice + FIXED ( 382032 0 ) N ;
    - u_slice4 vrc_slice + FIXED ( 0 167980 ) FS ;
    - u_slice5 vrc_slice + FIXED ( 127344 167980 ) FS ;
    - u_slice6 vrc_slice + FIXED ( 256688 167980 ) FS ;
    - u_slice7 vrc_slice + FIXED ( 384032 167980 ) N ;
    - pll_neighbour BUFx4_ASAP7_75t_R + PLACED ( 249000 320000 ) N ;
END COMPONENTS
PINS 3 ;
    - idx_valid + NET idx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 499272 150000 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 249696 331080 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -120 ) ( 12 120 )
        + PLACED ( 300000 331080 ) N ;
END PINS
NETS 2 ;
    - scan_in[32] ( PIN scan_in[32] ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) + USE SIGNAL ;
END NETS
END DESIGN
