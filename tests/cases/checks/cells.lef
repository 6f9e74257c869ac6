# Test library for the layout checks: a site, a few cells named as in the ASAP7 libraries, and a block
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END coresite

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.12 0.05 0.14 0.2 ;
    END
  END Y
END INVx1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.12 0.05 0.14 0.2 ;
    END
  END Y
END INVx1_ASAP7_75t_SL

MACRO HB1xp67_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.17 0.05 0.19 0.2 ;
    END
  END Y
END HB1xp67_ASAP7_75t_L

MACRO ODDx1_CELL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END ODDx1_CELL

MACRO DECAPx1_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END DECAPx1_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L

MACRO dpd_tile
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN west_best[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 10 0.1 10.024 ;
    END
  END west_best[0]
  PIN east_best[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 19.9 10 20 10.024 ;
    END
  END east_best[0]
  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
  END
END dpd_tile

END LIBRARY
