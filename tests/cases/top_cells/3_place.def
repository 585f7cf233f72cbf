VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18000 17000 ) ;
COMPONENTS 24 ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Right_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 17892 0 ) N ;
    - g_lane\[0\].tile rtu_lane + FIXED ( 0 4000 ) N ;
    - g_lane\[1\].tile rtu_lane + FIXED ( 10000 4000 ) FN ;
    - g_lane\[2\].tile rtu_lane + FIXED ( 0 11000 ) N ;
    - g_lane\[3\].tile rtu_lane + FIXED ( 10000 11000 ) FN ;
    - compaction.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - expansion.res\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - sequencer.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 270 ) FS ;
    - compaction.map_gate.gate ICGx1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - _10_ AND2x2_ASAP7_75t_R + PLACED ( 2000 810 ) FS ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 2500 810 ) FS ;
    - _12_ INVx1_ASAP7_75t_R + PLACED ( 3000 810 ) FS ;
    - _13_ AND2x2_ASAP7_75t_R + PLACED ( 3500 810 ) FS ;
    - _14_ INVx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - _15_ INVx1_ASAP7_75t_R + PLACED ( 4000 810 ) FS ;
    - _16_ TIELOx1_ASAP7_75t_R + PLACED ( 4500 810 ) FS ;
    - _17_ INVx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - compaction.word\[0\]$_DFF_P__27 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 270 ) FS ;
    - rebuffer20 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - remap22 AND2x2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1080 ) N ;
    - load_slew24 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1350 ) FS ;
    - max_length25 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1350 ) FS ;
    - scan_enable_root BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - a ( PIN a ) ( _10_ A ) ( remap22 A ) + USE SIGNAL ;
    - b ( PIN b ) ( _10_ B ) ( _15_ A ) ( compaction.map_gate.gate SE ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( expansion.res\[0\]$_DFF_P_ CLK ) ( sequencer.count\[0\]$_DFF_P_ CLK )
      ( compaction.map_gate.gate CLK ) + USE CLOCK ;
    - g ( compaction.map_gate.gate GCLK ) ( compaction.word\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n0 ( _10_ Y ) ( rebuffer20 A ) + USE SIGNAL ;
    - n0_buffered ( rebuffer20 Y ) ( _11_ A ) ( _12_ A ) + USE SIGNAL ;
    - n1 ( _11_ Y ) ( compaction.word\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n2 ( _12_ Y ) ( expansion.res\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( _13_ Y ) ( sequencer.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n4 ( _15_ Y ) ( compaction.map_gate.gate ENA ) + USE SIGNAL ;
    - n5 ( _17_ Y ) ( g_lane\[1\].tile in_data[1] ) + USE SIGNAL ;
    - n6 ( remap22 Y ) ( expansion.res\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q0 ( compaction.word\[0\]$_DFF_P_ QN ) ( _13_ A ) ( g_lane\[0\].tile in_data[1] ) + USE SIGNAL ;
    - q1 ( expansion.res\[0\]$_DFF_P_ QN ) ( _13_ B ) ( g_lane\[2\].tile in_data[1] ) + USE SIGNAL ;
    - q2 ( sequencer.count\[0\]$_DFF_P_ QN ) ( _14_ A ) ( remap22 B ) ( g_lane\[3\].tile in_data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
