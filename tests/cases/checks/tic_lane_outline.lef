VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tic_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 84.240 BY 33.480 ;
END tic_lane
END LIBRARY
