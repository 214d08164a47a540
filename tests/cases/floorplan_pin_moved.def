# Bad case for check_floorplan.py: a placed layout cut down to its outline,
# corner rows, SRAMs, blockages and ten signal pins, with m_valid moved from
# the east edge to the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3284400 2186880 ) ;
ROW ROW_0_3 unithd 1441180 5440 N DO 86 BY 1 STEP 460 0 ;
ROW ROW_165 unithd 4600 454240 FS DO 7120 BY 1 STEP 460 0 ;
ROW ROW_184_1 unithd 4600 505920 N DO 5569 BY 1 STEP 460 0 ;
ROW ROW_799_3 unithd 1441180 2178720 FS DO 86 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_kdp/u_r0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2596700 1233360 ) N ;
    - u_kdp/u_r1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2596700 536460 ) FS ;
    - u_lag/u_g0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4600 1764900 ) FN ;
    - u_lag/u_g1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 727720 1764900 ) N ;
    - u_lag/u_g2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1511100 1764900 ) FN ;
    - u_lag/u_g3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2234220 1764900 ) N ;
    - u_lag/u_g4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4600 5440 ) S ;
    - u_lag/u_g5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 727720 5440 ) FS ;
    - u_lag/u_g6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1511100 5440 ) S ;
    - u_lag/u_g7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2234220 5440 ) FS ;
END COMPONENTS
PINS 10 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1486950 242 ) N ;
    - m_data[0] + NET m_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3284000 1120980 ) N ;
    - m_ready + NET m_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3284000 1016260 ) N ;
    - m_valid + NET m_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 3000000 2185880 ) N ;
    - rst_in_n + NET rst_in_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1047540 ) N ;
    - s_data[0] + NET s_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1009460 ) N ;
    - s_valid + NET s_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1039380 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1485110 242 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1497070 242 ) N ;
    - st_busy + NET st_busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1499830 242 ) N ;
END PINS
BLOCKAGES 16 ;
    - PLACEMENT RECT ( 4600 5440 ) ( 717700 451980 ) ;
    - PLACEMENT RECT ( 4600 1734900 ) ( 717700 2181440 ) ;
    - PLACEMENT + SOFT RECT ( 687700 5440 ) ( 727720 481980 ) ;
    - PLACEMENT + SOFT RECT ( 687700 1704900 ) ( 727720 2181440 ) ;
    - PLACEMENT RECT ( 697720 5440 ) ( 1440820 451980 ) ;
    - PLACEMENT RECT ( 697720 1734900 ) ( 1440820 2181440 ) ;
    - PLACEMENT + SOFT RECT ( 1410820 5440 ) ( 1511100 481980 ) ;
    - PLACEMENT + SOFT RECT ( 1410820 1704900 ) ( 1511100 2181440 ) ;
    - PLACEMENT RECT ( 1481100 5440 ) ( 2224200 451980 ) ;
    - PLACEMENT RECT ( 1481100 1734900 ) ( 2224200 2181440 ) ;
    - PLACEMENT + SOFT RECT ( 2194200 5440 ) ( 2234220 481980 ) ;
    - PLACEMENT + SOFT RECT ( 2194200 1704900 ) ( 2234220 2181440 ) ;
    - PLACEMENT RECT ( 2204220 5440 ) ( 2947320 451980 ) ;
    - PLACEMENT RECT ( 2204220 1734900 ) ( 2947320 2181440 ) ;
    - PLACEMENT RECT ( 2566700 506460 ) ( 3279800 983000 ) ;
    - PLACEMENT RECT ( 2566700 1203360 ) ( 3279800 1679900 ) ;
END BLOCKAGES
END DESIGN
