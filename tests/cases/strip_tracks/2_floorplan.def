VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtu_top ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
    COMPONENTPIN text STRING ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 8000 5400 ) ;
ROW ROW_0 core 0 0 N DO 100 BY 1 STEP 80 0 ;
TRACKS Y 100 DO 27 STEP 200 LAYER M2 ;
TRACKS X 50 DO 80 STEP 100 LAYER M3 ;
TRACKS Y 50 DO 54 STEP 100 LAYER M4 ;
TRACKS X 50 DO 80 STEP 100 LAYER M5 ;
TRACKS Y 40 DO 67 STEP 80 LAYER M6 ;
TRACKS X 100 DO 80 STEP 100 LAYER M7 ;
GCELLGRID X 0 DO 9 STEP 1000 ;
VIAS 2 ;
    - STACK45 + RECT M4 ( -100 -10 ) ( 100 10 ) + RECT V4 ( -10 -10 ) ( 10 10 ) + RECT M5 ( -100 -100 ) ( 100 100 ) ;
    - GEN56 + VIARULE M6_M5 + CUTSIZE 20 20 + LAYERS M5 V5 M6 + CUTSPACING 20 20
      + ENCLOSURE 10 0 0 10 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 8 ;
    - g_lane\[0\].tile rtu_lane + FIXED ( 0 1000 ) N ;
    - g_lane\[1\].tile rtu_lane + FIXED ( 3000 1000 ) FN ;
    - g_lane\[2\].tile rtu_lane + FIXED ( 6000 1000 ) N ;
    - g_lane\[3\].tile rtu_lane + FIXED ( 0 3400 ) N ;
    - g_lane\[4\].tile rtu_lane
      + FIXED ( 3000 3400 ) FN ;
    - g_lane\[5\].tile rtu_lane + FIXED ( 6000 3400 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1400 100 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 6600 100 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 20 + SHAPE FOLLOWPIN ( 0 500 ) ( 8000 500 )
      NEW M4 100 + SHAPE STRIPE ( 0 600 ) ( 8000 600 )
      NEW M4 0 + SHAPE STRIPE ( 2700 250 ) STACK45
      NEW M4 0 + SHAPE STRIPE ( 5500 350 ) STACK45 DO 1 BY 2 STEP 0 400
      NEW M6 300 + SHAPE STRIPE ( 0 500 ) ( 8000 500 )
      NEW M6 300 + SHAPE STRIPE ( 0 2000 ) ( 8000 2000 )
      NEW M7 200 + SHAPE STRIPE ( 1000 0 ) ( 1000 5400 )
      NEW M5 0 + SHAPE STRIPE ( 5500 3200 ) GEN56
      + RECT M4 ( 7000 830 ) ( 7100 870 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M3 34 + SHAPE DRCFILL ( 4000 100 ) ( 4000 300 ) ;
END SPECIALNETS
END DESIGN
