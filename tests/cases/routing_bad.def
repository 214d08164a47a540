# =============================================================================
# routing_bad.def : signal wire and pin on met5
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 unithd 5060 5440 N DO 100 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_first sky130_fd_sc_hd__buf_1 + PLACED ( 10120 5440 ) N ;
    - u_second sky130_fd_sc_hd__buf_1 + PLACED ( 40020 5440 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 0 15000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 60000 15000 ) N ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL ;
    - link ( u_first X ) ( u_second A ) + USE SIGNAL
      + ROUTED met5 ( 12000 20000 ) ( 42000 * ) ;
    - data_out ( u_second X ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
