VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tropicbird_tsn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 15000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_port0 tsn_port + FIXED ( 10000 1080 ) N ;
    - u_port1 tsn_port + FIXED ( 26480 1080 ) N ;
    - u_global/_11_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_global/_12_ INVx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - u_global/_13_ INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_egress/_21_ INVx1_ASAP7_75t_SL + PLACED ( 1566 1080 ) N ;
    - u_egress/_22_ INVx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
END COMPONENTS
END DESIGN
