VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_copy_a/_101_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_copy_a/_102_ INVx1_ASAP7_75t_R + PLACED ( 2162 1080 ) N ;
    - u_copy_a/_103_ INVx1_ASAP7_75t_R + PLACED ( 2324 1080 ) N ;
