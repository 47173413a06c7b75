VERSION 5.8 ;
DESIGN rlm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_b NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - spare_g00_and20 AND2x2_ASAP7_75t_L + FIXED ( 3240 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A )
      + ROUTED M2 ( 1200 1150 ) ( 2300 * ) ;
    - spare_g00_low ( spare_g00_and20 A ) ( spare_g00_and20 B ) ;
END NETS
END DESIGN
