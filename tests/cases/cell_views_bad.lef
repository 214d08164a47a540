# =============================================================================
# cell_views_bad.lef : cell macros that the contact search cannot read
# =============================================================================

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# No such cell in the kit's GDS
MACRO sky130_fd_sc_hd__xor2_9
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 5.980 BY 2.720 ;
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 1.005 1.075 1.295 1.305 ;
    END
  END B
END sky130_fd_sc_hd__xor2_9

# Pin drawn in met1 where the layout has only li1
MACRO sky130_fd_sc_hd__inv_1
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 1.380 BY 2.720 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 0.100 1.075 0.390 1.305 ;
    END
  END A
END sky130_fd_sc_hd__inv_1

# Signal pin on the VPWR rail between two of its contacts
MACRO sky130_fd_sc_hd__conb_1
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 1.380 BY 2.720 ;
  PIN HI
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        RECT 0.330 2.480 0.590 2.960 ;
    END
  END HI
END sky130_fd_sc_hd__conb_1

# Polygon pin shape, which the search does not read
MACRO sky130_fd_sc_hd__buf_1
  CLASS CORE ;
  ORIGIN 0.000 0.000 ;
  SIZE 1.380 BY 2.720 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met1 ;
        POLYGON 0.100 1.075 0.390 1.075 0.390 1.305 0.100 1.305 ;
    END
  END A
END sky130_fd_sc_hd__buf_1

END LIBRARY
