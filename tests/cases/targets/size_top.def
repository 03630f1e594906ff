VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tropicbird_tsn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_port0 tsn_port + FIXED ( 8000 1080 ) N ;
    - u_port1 tsn_port + FIXED ( 8000 14080 ) N ;
    - u_port2 tsn_port + FIXED ( 30000 1080 ) N ;
    - u_port3 tsn_port + FIXED ( 30000 14080 ) N ;
    - u_port4 tsn_port + FIXED ( 52000 1080 ) N ;
    - u_port5 tsn_port + FIXED ( 52000 14080 ) N ;
    - u_port6 tsn_port + FIXED ( 74000 1080 ) N ;
    - u_port7 tsn_port + FIXED ( 74000 14080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_global/_11_ INVx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - u_global/_12_ INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - u_global/_13_ BUFx2_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
END COMPONENTS
END DESIGN
