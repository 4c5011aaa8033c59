VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO check_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 93.96 BY 74.52 ;
END check_tile

END LIBRARY
