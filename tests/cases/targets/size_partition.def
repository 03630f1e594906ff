VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsn_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_copy_a/u_sram0/u_macro fakeram_256x64 + FIXED ( 1080 5000 ) MY ;
    - u_copy_a/u_sram1/u_macro fakeram_256x64 + FIXED ( 21080 5000 ) MY ;
    - u_copy_a/u_sram2/u_macro fakeram_256x64 + FIXED ( 41080 5000 ) MY ;
    - u_copy_a/u_sram3/u_macro fakeram_256x64 + FIXED ( 61080 5000 ) MY ;
    - u_copy_a/u_sram4/u_macro fakeram_256x64 + FIXED ( 81080 5000 ) MY ;
    - u_copy_a/_10_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_copy_a/_11_ INVx1_ASAP7_75t_R + PLACED ( 2162 1080 ) N ;
    - u_copy_a/_12_ INVx1_ASAP7_75t_R + PLACED ( 2324 1080 ) N ;
    - u_copy_a/_13_ INVx1_ASAP7_75t_R + PLACED ( 2486 1080 ) N ;
    - u_copy_a/_14_ INVx1_ASAP7_75t_R + PLACED ( 2648 1080 ) N ;
    - u_copy_a/_15_ INVx1_ASAP7_75t_R + PLACED ( 2810 1080 ) N ;
    - u_copy_a/_16_ INVx1_ASAP7_75t_R + PLACED ( 2972 1080 ) N ;
    - u_copy_a/_17_ INVx1_ASAP7_75t_R + PLACED ( 3134 1080 ) N ;
    - u_copy_a/_18_ INVx1_ASAP7_75t_R + PLACED ( 3296 1080 ) N ;
    - u_copy_a/_19_ INVx1_ASAP7_75t_R + PLACED ( 3458 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
