# ============================================================================
# bba_pll.lef  Abstract of the PLL black box
# ============================================================================
# Written from the specification's figures, not from a layout. Signal pins
# sit on the M4 and M5 routing tracks when the origin is on the track grid.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bba_pll
  CLASS BLOCK ;
  FOREIGN bba_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY X Y ;

  # ------------------------------------------------------------------------
  # North edge
  # ------------------------------------------------------------------------
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.984 39.760 4.008 40.000 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.968 39.760 19.992 40.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.968 39.760 31.992 40.000 ;
    END
  END lock

  # ------------------------------------------------------------------------
  # East edge
  # ------------------------------------------------------------------------
  PIN pll_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 36.000 40.000 36.024 ;
    END
  END pll_en
  PIN pll_mult[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 33.984 40.000 34.008 ;
    END
  END pll_mult[0]
  PIN pll_mult[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 31.968 40.000 31.992 ;
    END
  END pll_mult[1]
  PIN pll_mult[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 29.952 40.000 29.976 ;
    END
  END pll_mult[2]
  PIN pll_mult[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 27.936 40.000 27.960 ;
    END
  END pll_mult[3]
  PIN pll_mult[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 25.920 40.000 25.944 ;
    END
  END pll_mult[4]
  PIN pll_mult[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 23.904 40.000 23.928 ;
    END
  END pll_mult[5]
  PIN pll_bw[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 21.888 40.000 21.912 ;
    END
  END pll_bw[0]
  PIN pll_bw[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 19.872 40.000 19.896 ;
    END
  END pll_bw[1]

  # ------------------------------------------------------------------------
  # Supplies
  # ------------------------------------------------------------------------
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 2.400 40.000 4.000 ;
        RECT 0.000 12.400 40.000 14.000 ;
        RECT 0.000 22.400 40.000 24.000 ;
        RECT 0.000 32.400 40.000 34.000 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 7.400 40.000 9.000 ;
        RECT 0.000 17.400 40.000 19.000 ;
        RECT 0.000 27.400 40.000 29.000 ;
        RECT 0.000 37.400 40.000 39.000 ;
    END
  END VSS

  # ------------------------------------------------------------------------
  # Routing blockage
  # ------------------------------------------------------------------------
  # The M4 blockage stops 0.4 um short of the east edge and the M5 one short
  # of the north edge, so that the router reaches each pin along its own
  # layer. Wires on the other layers can't enter the body at all
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 39.600 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 39.600 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END bba_pll

END LIBRARY
