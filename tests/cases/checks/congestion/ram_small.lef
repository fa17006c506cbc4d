VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ram_small
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.14 BY 1.14 ;
  OBS
    LAYER M1 ;
      RECT 0 0 1.14 1.14 ;
    LAYER M2 ;
      RECT 0 0 1.14 1.14 ;
    LAYER M3 ;
      RECT 0 0 1.14 1.14 ;
    LAYER M4 ;
      RECT 0 0 1.14 1.14 ;
  END
END ram_small

END LIBRARY
