VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 18720 1080 ) N ;
    - u_copy_a/u_select/_101_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_copy_a/u_select/_102_ INVx1_ASAP7_75t_R + PLACED ( 2162 1080 ) N ;
    - u_copy_a/u_select/_103_ INVx1_ASAP7_75t_R + PLACED ( 2324 1080 ) N ;
    - u_copy_b/u_select/_101_ INVx1_ASAP7_75t_R + PLACED ( 2486 1080 ) N ;
    - u_copy_b/u_select/_102_ INVx1_ASAP7_75t_R + PLACED ( 2648 1080 ) N ;
    - u_copy_b/u_select/_103_ INVx1_ASAP7_75t_R + PLACED ( 2810 1080 ) N ;
    - u_copy_a/u_shaper/_201_ INVx1_ASAP7_75t_SL + PLACED ( 2972 1080 ) N ;
    - u_copy_a/u_shaper/_202_ INVx1_ASAP7_75t_SL + PLACED ( 3134 1080 ) N ;
    - u_copy_b/u_shaper/_201_ INVx1_ASAP7_75t_SL + PLACED ( 3296 1080 ) N ;
    - u_copy_b/u_shaper/_202_ INVx1_ASAP7_75t_SL
      + SOURCE NETLIST
      + PLACED ( 3458 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3620 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3674 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3728 1080 ) N ;
    - FILLER_0_4 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3782 1080 ) N ;
END COMPONENTS
END DESIGN
