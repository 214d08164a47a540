# Bad case for the spare items of check_floorplan.py with a list of used
# spares (spares_used_bad.txt). One cluster of five spares and its tie cell
# after a faulty metal-only change. The NOR's A input and the flop's D input
# are listed and driven by u_drive, but the NOR's unlisted B input floats and
# its A input keeps its contact on the tie net's wiring. The OR's listed A
# input sits on a net that nothing drives, and its listed output joins u_old
# on the net of u_load. The inverter's stub of tie wiring stops short of the
# trunk. The list also names u_drive, which is no spare, lists a pin C that
# the NOR lacks, and gives the OR a place one site east of its own.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 30000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 300 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 300 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - spare_0_inverter_0 sky130_fd_sc_hd__inv_4 + FIXED ( 10580 10880 ) N ;
    - spare_0_nand_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 13340 10880 ) N ;
    - spare_0_nor_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 16560 10880 ) N ;
    - spare_0_or sky130_fd_sc_hd__or2_2 + FIXED ( 20700 10880 ) N ;
    - spare_0_flop_0 sky130_fd_sc_hd__sdfxtp_2 + FIXED ( 24840 10880 ) N ;
    - spare_tie_0 sky130_fd_sc_hd__conb_1 + FIXED ( 13340 13600 ) FS ;
    - u_drive sky130_fd_sc_hd__buf_2 + PLACED ( 30360 13600 ) FS ;
    - u_old sky130_fd_sc_hd__buf_2 + PLACED ( 40480 13600 ) FS ;
    - u_load sky130_fd_sc_hd__inv_2 + PLACED ( 50600 13600 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - s_valid + NET drive_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk_core ( PIN clk_core ) ( spare_0_flop_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_flop_0 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop_0 Q ) + USE SIGNAL ;
    - drive_in ( PIN s_valid ) ( u_drive A ) ( u_old A ) + USE SIGNAL ;
    - eco_a ( u_drive X ) ( spare_0_nor_0 A ) ( spare_0_flop_0 D ) + USE SIGNAL ;
    - eco_undriven ( spare_0_or A ) + USE SIGNAL ;
    - eco_x ( spare_0_or X ) ( u_old X ) ( u_load A ) + USE SIGNAL ;
    - floating ( spare_0_nor_0 B ) + USE SIGNAL ;
    - spare_tie_0_low ( spare_tie_0 LO ) ( spare_0_inverter_0 A ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ( spare_0_or B )
      + ROUTED met1 ( 11500 12700 ) ( 20945 * )
      NEW met1 ( 14375 12700 ) ( * 14630 )
      NEW met1 ( 14730 12080 ) ( * 12700 )
      NEW met1 ( 13805 12080 ) ( * 12700 )
      NEW met1 ( 17010 12055 ) ( * 12700 )
      NEW met1 ( 20945 11925 ) ( * 12700 )
      NEW met1 ( 11500 12080 ) ( * 12400 )
      NEW li1 ( 14375 14630 ) L1M1_PR
      NEW li1 ( 14730 12080 ) L1M1_PR
      NEW li1 ( 13805 12080 ) L1M1_PR
      NEW li1 ( 17010 12055 ) L1M1_PR
      NEW li1 ( 20945 11925 ) L1M1_PR
      NEW li1 ( 11500 12080 ) L1M1_PR + USE SIGNAL ;
    - spare_tie_0_high ( spare_tie_0 HI ) + USE SIGNAL ;
END NETS
END DESIGN
