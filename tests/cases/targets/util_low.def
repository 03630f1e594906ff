VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 42 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_copy_a/_100_ INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_copy_a/_101_ INVx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - u_copy_a/_102_ INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - u_copy_a/_103_ INVx1_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - u_copy_a/_104_ INVx1_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - u_copy_a/_105_ INVx1_ASAP7_75t_R + PLACED ( 1998 1080 ) N ;
    - u_copy_a/_106_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_copy_a/_107_ INVx1_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - u_copy_a/_108_ INVx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - u_copy_a/_109_ INVx1_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
    - u_copy_a/_110_ INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - u_copy_a/_111_ INVx1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - u_copy_a/_112_ INVx1_ASAP7_75t_R + PLACED ( 3132 1080 ) N ;
    - u_copy_a/_113_ INVx1_ASAP7_75t_R + PLACED ( 3294 1080 ) N ;
    - u_copy_a/_114_ INVx1_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - u_copy_a/_115_ INVx1_ASAP7_75t_R + PLACED ( 3618 1080 ) N ;
    - u_copy_a/_116_ INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_copy_a/_117_ INVx1_ASAP7_75t_R + PLACED ( 3942 1080 ) N ;
    - u_copy_a/_118_ INVx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - u_copy_a/_119_ INVx1_ASAP7_75t_R + PLACED ( 4266 1080 ) N ;
    - u_copy_a/_120_ INVx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - u_copy_a/_121_ INVx1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - u_copy_a/_122_ INVx1_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - u_copy_a/_123_ INVx1_ASAP7_75t_R + PLACED ( 4914 1080 ) N ;
    - u_copy_a/_124_ INVx1_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - u_copy_a/_125_ INVx1_ASAP7_75t_R + PLACED ( 5238 1080 ) N ;
    - u_copy_a/_126_ INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_copy_a/_127_ INVx1_ASAP7_75t_R + PLACED ( 5562 1080 ) N ;
    - u_copy_a/_128_ INVx1_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
    - u_copy_a/_129_ INVx1_ASAP7_75t_R + PLACED ( 5886 1080 ) N ;
    - u_copy_a/_130_ INVx1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - u_copy_a/_131_ INVx1_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
    - u_copy_a/_132_ INVx1_ASAP7_75t_R + PLACED ( 6372 1080 ) N ;
    - u_copy_a/_133_ INVx1_ASAP7_75t_R + PLACED ( 6534 1080 ) N ;
    - u_copy_a/_134_ INVx1_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - u_copy_a/_135_ INVx1_ASAP7_75t_R + PLACED ( 6858 1080 ) N ;
    - u_copy_a/_136_ INVx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - u_copy_b/_100_ BUFx2_ASAP7_75t_R + PLACED ( 7182 1080 ) N ;
    - u_copy_b/_101_ BUFx2_ASAP7_75t_R + PLACED ( 7452 1080 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7722 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7938 1080 ) N ;
END COMPONENTS
END DESIGN
