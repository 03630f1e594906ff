VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_copy_a/_101_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_copy_a/_102_ INVx1_ASAP7_75t_R + PLACED ( 2162 1080 ) N ;
    - u_copy_a/_103_ INVx1_ASAP7_75t_R + PLACED ( 2324 1080 ) N ;
    - u_copy_a/_104_ INVx1_ASAP7_75t_R + PLACED ( 2486 1080 ) N ;
    - u_copy_b/_101_ INVx1_ASAP7_75t_R + PLACED ( 2648 1080 ) N ;
    - u_copy_b/_102_ INVx1_ASAP7_75t_R + PLACED ( 2810 1080 ) N ;
    - u_copy_b/_103_ INVx1_ASAP7_75t_R + PLACED ( 2972 1080 ) N ;
    - u_copy_b/_104_ INVx1_ASAP7_75t_R + PLACED ( 3134 1080 ) N ;
    - u_hold_ctrl/_105_ BUFx2_ASAP7_75t_R + PLACED ( 3296 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3566 1080 ) N ;
    - u_copy_a/hold13 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3836 1080 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4106 1080 ) N ;
END COMPONENTS
END DESIGN
