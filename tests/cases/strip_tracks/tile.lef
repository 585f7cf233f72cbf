VERSION 5.8 ;

MACRO rtu_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2 BY 2 ;
END rtu_lane

END LIBRARY
