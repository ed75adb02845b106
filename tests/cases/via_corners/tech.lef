# Walpole-ARQ test case for flow/via_corners.py: a technology LEF cut down
# to the V1 layer and one fixed via, written for this test.
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V1
VIA VIA12 Default
  LAYER M1 ;
 RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
 RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
VIA VIA23 Default
  LAYER M2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA23
END LIBRARY
