# =============================================================================
# cell_views_shown.lef : met1 pins whose contacts are partly shown
# =============================================================================

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Both contacts under B shown as obstructions, so none is added
MACRO sky130_fd_sc_hd__xor2_2
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 5.980 BY 2.720 ;
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 1.005 1.260 1.295 1.305 ;
        RECT 3.765 1.260 4.055 1.305 ;
        RECT 1.005 1.120 4.055 1.260 ;
        RECT 1.005 1.075 1.295 1.120 ;
        RECT 3.765 1.075 4.055 1.120 ;
    END
  END B
  OBS
      LAYER mcon ;
        RECT 3.825 1.105 3.995 1.275 ;
        RECT 1.065 1.105 1.235 1.275 ;
  END
END sky130_fd_sc_hd__xor2_2

# Two of the four contacts under A shown in the pin's own port
MACRO sky130_fd_sc_hd__fa_1
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 7.820 BY 2.720 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 1.010 1.260 1.300 1.305 ;
        RECT 2.390 1.260 2.680 1.305 ;
        RECT 4.250 1.260 4.540 1.305 ;
        RECT 6.090 1.260 6.380 1.305 ;
        RECT 1.010 1.120 6.380 1.260 ;
        RECT 1.010 1.075 1.300 1.120 ;
        RECT 2.390 1.075 2.680 1.120 ;
        RECT 4.250 1.075 4.540 1.120 ;
        RECT 6.090 1.075 6.380 1.120 ;
      LAYER mcon ;
        RECT 1.070 1.105 1.240 1.275 ;
        RECT 2.450 1.105 2.620 1.275 ;
    END
  END A
END sky130_fd_sc_hd__fa_1

# No OBS section yet, so one is opened for the four contacts under A
MACRO sky130_fd_sc_hd__clkinv_16
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 11.040 BY 2.720 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 1.465 1.260 2.215 1.305 ;
        RECT 9.285 1.260 10.035 1.305 ;
        RECT 1.465 1.120 10.035 1.260 ;
        RECT 1.465 1.075 2.215 1.120 ;
        RECT 9.285 1.075 10.035 1.120 ;
    END
  END A
END sky130_fd_sc_hd__clkinv_16

END LIBRARY
