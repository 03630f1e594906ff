VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
  SYMMETRY Y ;
END asap7sc7p5t

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.036 0.09 0.234 ;
    END
  END A
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
END INVx1_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  SITE asap7sc7p5t ;
END BUFx2_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE asap7sc7p5t ;
END TAPCELL_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
END DECAPx1_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE asap7sc7p5t ;
END FILLERxp5_ASAP7_75t_R

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
  OBS
    LAYER M1 ;
      RECT 0 0 16.72 42 ;
  END
END fakeram_256x64

MACRO tsn_port
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
END tsn_port

END LIBRARY
