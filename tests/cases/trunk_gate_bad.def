# Bad case for scripts/check_trunk.py, written by hand: the net clk_gate feeds only the clock gate
# and runs on met2 without the trunk rule, while the root net is clean on met3.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_gate_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 150 BY 1 STEP 460 0 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER li1 WIDTH 170 SPACING 170
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 1600 SPACING 1600 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 20240 10880 ) N ;
    - gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 60720 10880 ) N ;
    - flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80960 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + PLACED ( 1000 12240 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 1000 12240 ) ( 20700 12240 ) M2M3_PR
      NEW met2 ( 20700 12240 ) M1M2_PR
      NEW met1 ( 20700 12240 ) L1M1_PR ;
    - clk_gate ( root X ) ( gate CLK ) + USE CLOCK
      + ROUTED met2 ( 28000 12000 ) ( 62000 12000 ) ;
    - clk_leaf ( gate GCLK ) ( flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
