VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tropicbird_tsn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 75000 27000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 12150 N DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_port0 tsn_port + FIXED ( 8000 1080 ) N ;
    - u_port1 tsn_port + FIXED ( 8000 14000 ) N ;
    - u_port2 tsn_port + FIXED ( 48000 1080 ) N ;
    - u_port3 tsn_port + FIXED ( 34000 14000 ) N ;
    - u_band0/_11_ INVx1_ASAP7_75t_R + PLACED ( 9000 12150 ) N ;
END COMPONENTS
END DESIGN
