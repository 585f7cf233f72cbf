VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.04 ;
  WIDTH 0.02 ;
  SPACING 0.02 ;
END M1

LAYER V1
  TYPE CUT ;
  SPACING 0.02 ;
  WIDTH 0.02 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.02 ; # min width
  SPACING 0.02 ;
  SPACING 0.04 RANGE 0.1 1.0 ;
  PROPERTY LEF58_SPACING "
    SPACING 0.5 ENDOFLINE 0.025 WITHIN 0.02 ; " ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.02 ;
  SPACING 0.02 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.02 ;
  SPACING 0.02 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.02
    WIDTH 0.05 0.06 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M7

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.02 -0.01 0.02 0.01 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.01 -0.02 0.01 0.02 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.01 -0.02 0.01 0.02 ;
  LAYER V3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M4 ;
    RECT -0.02 -0.01 0.02 0.01 ;
END VIA34

VIARULE M6_M5 GENERATE
  LAYER M5 ;
    ENCLOSURE 0 0 ;
  LAYER M6 ;
    ENCLOSURE 0 0 ;
  LAYER V5 ;
    RECT -0.01 -0.01 0.01 0.01 ;
    SPACING 0.04 BY 0.04 ;
END M6_M5

END LIBRARY
