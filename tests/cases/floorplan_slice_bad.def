VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115344 127980 ) ;
COMPONENTS 5 ;
    - data_west fakeram_256x64 + FIXED ( 0 56736 ) N ;
    - tag_east fakeregfile_64x64 + FIXED ( 76464 82656 ) N ;
    - flop_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
    - flop_scan SDFHx1_ASAP7_75t_L + PLACED ( 62000 30000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 58000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 40000 127860 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 40200 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -120 ) ( 12 120 )
        + PLACED ( 40400 127860 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -57672 -144 ) ( 57672 144 )
        + FIXED ( 57672 1648 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -57672 -144 ) ( 57672 144 )
        + FIXED ( 57672 3808 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 0 ) ( 20000 127980 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 3808 ) ( 115344 3808 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_leaf ( clock_buffer Y ) ( flop_scan CLK ) ( flop_plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_scan SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
