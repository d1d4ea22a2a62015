VERSION 5.8 ;
DESIGN dibr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - _1_ AND2x2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - _2_ AND2x2_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - load_slew1 BUFx4_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_view0 view_engine + FIXED ( 12000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2000 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( _1_ A ) + USE SIGNAL ;
    - b ( PIN b ) ( _1_ B ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( load_slew1 A ) + USE SIGNAL ;
    - net1 ( load_slew1 Y ) ( _2_ A ) ( _2_ B ) + USE SIGNAL ;
    - n3 ( _2_ Y ) ( u_view0 in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
