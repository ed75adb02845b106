# Walpole-ARQ test case for flow/via_corners.py, written for this test
VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via1_rail + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 11  ;
END VIAS
COMPONENTS 1 ;
    - g1 GATE + PLACED ( 242730 365850 ) FS ;
END COMPONENTS
NETS 1 ;
    - n1 ( g1 CLK ) + USE CLOCK
      + ROUTED M2 ( 242973 365805 ) ( 243009 * ) VIA23
      NEW M3 ( 243009 365805 ) ( * 365931 ) 
      NEW M1 ( 243009 365931 ) VIA12
      NEW M2 ( 243009 365931 ) RECT ( -23 -9 0 9 ) ;
END NETS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 240000 365580 ) ( 250000 365580 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 245000 365580 ) via1_rail ;
END SPECIALNETS
END DESIGN
