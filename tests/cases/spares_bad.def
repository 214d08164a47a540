# Bad case for the spare cell items of check_floorplan.py: one cluster of
# three spares and its tie cell at the west end of a 680 um row. The cluster
# lacks thirteen kinds, the row's east end under a soft blockage lies out of
# reach while every site west of that blockage is within it, the NAND's
# second input floats, the tie net is wired in li1 alone, the flop is
# clocked through a clock gate, and its SCE sits on the tie cell's high
# output with no scan input.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 40000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 1478 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 1478 BY 1 STEP 460 0 ;
COMPONENTS 5 ;
    - spare_0_inverter_0 sky130_fd_sc_hd__inv_4 + FIXED ( 10580 10880 ) N ;
    - spare_0_nand_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 13340 10880 ) N ;
    - spare_0_flop_0 sky130_fd_sc_hd__sdfxtp_2 + FIXED ( 16100 10880 ) N ;
    - spare_tie_0 sky130_fd_sc_hd__conb_1 + FIXED ( 13340 13600 ) FS ;
    - u_gate sky130_fd_sc_hd__dlclkp_1 + PLACED ( 30360 13600 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 260000 10880 ) ( 689960 16320 ) ;
END BLOCKAGES
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) + USE SIGNAL ;
    - gated_clock ( u_gate GCLK ) ( spare_0_flop_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - spare_tie_0_low ( spare_tie_0 LO ) ( spare_0_inverter_0 A ) ( spare_0_nand_0 A ) ( spare_0_flop_0 D ) ( u_gate GATE )
      + ROUTED li1 ( 11040 12070 ) ( 14720 * )
      NEW li1 ( 14720 12070 ) ( * 14320 )
      NEW li1 ( 14720 12070 ) ( 17020 * ) + USE SIGNAL ;
    - spare_tie_0_high ( spare_tie_0 HI ) ( spare_0_flop_0 SCE ) + USE SIGNAL ;
    - floating ( spare_0_nand_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
