VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
# Abstract of the PLL hard macro arx_pll, from its data sheet (200 x 160 um, pins on the south edge).
# Antenna values: the data sheet gives none. Each input (REF, EN) carries the smallest gate area of any
# input among the kit's standard cells (0.0975 um2), so that the flow's antenna repair and sign-off's
# antenna check judge the nets into the block conservatively. The outputs (LOCK, CLK) claim no
# diffusion area: the layout holds the block as a black box, so the nets it drives are judged as if
# nothing but their gates were on them. The PLL's own LEF replaces this file at integration.

MACRO arx_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN arx_pll 0 0 ;
  SIZE 200 BY 160 ;
  SYMMETRY X Y ;
  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.0975 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 40.19 0 40.45 1 ;
    END
  END REF
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.0975 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 60.35 0 60.61 1 ;
    END
  END EN
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 80.03 0 80.29 1 ;
    END
  END LOCK
  PIN CLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 100.19 0 100.45 1 ;
    END
  END CLK
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 140 0 152 4 ;
    END
  END VSSA
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT 170 0 182 4 ;
    END
  END VDDA
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 160 ;
    LAYER Metal2 ;
      RECT 0 1.5 200 160 ;
      RECT 0 0 39.69 1.5 ;
      RECT 40.95 0 59.85 1.5 ;
      RECT 61.11 0 79.53 1.5 ;
      RECT 80.79 0 99.69 1.5 ;
      RECT 100.95 0 200 1.5 ;
    LAYER Metal3 ;
      RECT 0 4.5 200 160 ;
      RECT 0 0 139.5 4.5 ;
      RECT 152.5 0 169.5 4.5 ;
      RECT 182.5 0 200 4.5 ;
    LAYER Metal4 ;
      RECT 0 4.5 200 160 ;
      RECT 0 0 139.5 4.5 ;
      RECT 152.5 0 169.5 4.5 ;
      RECT 182.5 0 200 4.5 ;
    LAYER Metal5 ;
      RECT 0 4.5 200 160 ;
      RECT 0 0 139.5 4.5 ;
      RECT 152.5 0 169.5 4.5 ;
      RECT 182.5 0 200 4.5 ;
  END
END arx_pll

END LIBRARY
