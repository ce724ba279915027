VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN p2pc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 220050 ) ;
ROW ROW_0 asap7sc7p5t 0 9990 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - bank0_low fakeram7_64x256 + FIXED ( 0 40000 ) N ;
    - bank2_low fakeram7_64x256 + FIXED ( 66758 40000 ) N ;
    - near_macro SDFHx1_ASAP7_75t_R + PLACED ( 34000 50000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - logic_gate NAND2x1_ASAP7_75t_R + PLACED ( 52000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - hdr0_valid + NET hdr0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10000 42 ) N ;
    - hdr0_data[1] + NET hdr0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10480 42 ) N ;
    - hdr0_data[0] + NET hdr0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10960 42 ) N ;
    - walk_valid + NET walk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 60000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 50000 220008 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 51000 220008 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( 0 -144 ) ( 100008 144 )
        + FIXED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 100008 5000 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( near_macro SI ) + USE SIGNAL ;
    - chain_0 ( near_macro QN ) ( logic_gate A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( logic_gate Y ) + USE SIGNAL ;
    - hdr0_valid ( PIN hdr0_valid ) ( plain_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
