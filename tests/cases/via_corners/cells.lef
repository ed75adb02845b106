# Walpole-ARQ test case for flow/via_corners.py: one cell with a V1 shape on
# its clock pin, placed like the clock gate copy of rebuild-04's marker.
VERSION 5.8 ;
MACRO GATE
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.592 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.248 0.1 0.266 0.2 ;
      LAYER V1 ;
        RECT 0.248 0.144 0.266 0.162 ;
    END
  END CLK
END GATE
END LIBRARY
