VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO vrc_slice
  CLASS BLOCK ;
  SIZE 115.344 BY 127.98 ;
END vrc_slice
END LIBRARY
