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
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -10 -10 ) ( 10 10 )
        + PLACED ( 0 100 ) N ;
END PINS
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
NETS 10 ;
    - long_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M4 ( 1500 150 0 ) ( 6500 * ) VIA34 ( * 450 )
      NEW M2 ( 2400 100 ) ( 2600 * ) ;
    - short_b ( u3 Y ) ( u4 A )
      + ROUTED M6 ( 2000 200 ) ( 3000 200 )
      NEW M4 TAPER ( 1000 250 ) ( 2500 250 )
      NEW M4 ( 2500 350 ) ( 3000 350 ) RECT ( -10 -10 10 10 )
      NEW M3 MASK 1 ( 2500 350 ) VIA34
      + USE SIGNAL ;
    - clk ( PIN clk ) ( u5 CLK ) + USE CLOCK
      + ROUTED M4 ( 100 950 ) ( 7000 950 )
      NEW M7 ( 3600 500 ) ( 3600 3300 ) ;
    - south_c ( u6 Y ) ( u7 A )
      + ROUTED M6 ( 2000 1200 ) ( 6000 1200 ) ;
    - channel_d ( u8 Y ) ( u9 A )
      + ROUTED M6 ( 1000 3200 ) ( 2600 3200 )
      NEW M4 ( 5000 3250 ) ( 6000 3250 ) ;
    - north_e ( u10 Y ) ( u11 A )
      + ROUTED M7 ( 3500 500 ) ( 3500 3300 )
      NEW M7 ( 6500 2100 ) ( 6500 4000 )
      NEW M6 ( 1000 4000 ) ( 7000 4000 ) ;
    - wrong_way ( u12 Y ) ( u13 A )
      + ROUTED M3 ( 2400 700 ) ( 2600 700 ) ;
    - stub_h ( u17 Y ) ( u18 A )
      + ROUTED M4 ( 2400 850 ) ( 2650 850 ) ;
    - tie_f ( u14 Y ) + USE GROUND
      + ROUTED M4 ( 2000 50 ) ( 3000 50 ) ;
    - unrouted_g ( u15 Y ) ( u16 A ) ;
END NETS
END DESIGN
