VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rtu_lane
  CLASS BLOCK ;
  SIZE 8.0 BY 6.0 ;
  PIN in_data[1]
    DIRECTION INPUT ;
  END in_data[1]
  PIN in_data[0]
    DIRECTION INPUT ;
  END in_data[0]
  PIN out_data[0]
    DIRECTION OUTPUT ;
  END out_data[0]
END rtu_lane

END LIBRARY
