VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 19 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - g3 OR2x2_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - r2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 20000 12000 ) N ;
    - spare_0_0_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 30000 30000 ) N ;
    - spare_0_0_tie1 TIELOx1_ASAP7_75t_L + FIXED ( 30200 30000 ) N ;
    - spare_0_0_0 INVx1_ASAP7_75t_L + FIXED ( 30400 30000 ) N ;
    - spare_0_0_1 INVx1_ASAP7_75t_L + FIXED ( 30600 30000 ) N ;
    - spare_0_0_2 AND2x2_ASAP7_75t_L + FIXED ( 30800 30000 ) N ;
    - spare_0_0_3 AND2x2_ASAP7_75t_L + FIXED ( 31000 30000 ) N ;
    - spare_0_0_4 OR2x2_ASAP7_75t_L + FIXED ( 31200 30000 ) N ;
    - spare_0_0_5 XOR2x1_ASAP7_75t_L + FIXED ( 31400 30000 ) N ;
    - spare_0_0_6 XOR2x1_ASAP7_75t_L + FIXED ( 31600 30000 ) N ;
    - spare_0_0_8 NOR2x1_ASAP7_75t_L + FIXED ( 31800 30000 ) N ;
    - spare_0_0_9 OR2x2_ASAP7_75t_L + FIXED ( 32000 30000 ) N ;
    - spare_0_0_7 SDFHx1_ASAP7_75t_L + FIXED ( 30000 30270 ) FS ;
END COMPONENTS
END DESIGN
