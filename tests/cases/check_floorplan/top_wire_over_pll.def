# ============================================================================
# top_wire_over_pll.def  Top with a wire across the PLL and one to its pin
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bba_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - u_pll bba_pll + FIXED ( 1104 1104 ) N ;
END COMPONENTS
NETS 2 ;
    - pll_reference ( u_pll ref_clk ) + USE SIGNAL
      + ROUTED M4 ( 60000 20016 ) ( 40800 * ) ;
    - crossing_wire ( PIN crossing_wire ) + USE SIGNAL
      + ROUTED M4 ( 60000 30016 ) ( 0 * )
      NEW M5 ( 20016 60000 ) ( * 50000 ) ;
END NETS
END DESIGN
