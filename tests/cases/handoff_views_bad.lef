# data_out is drawn as an input
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 9.76 2.012 10 ;
    END
  END data_in
  PIN data_out
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 9.76 4.012 10 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 1.856 10 2.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 5.856 10 6.144 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 10 10 ;
    LAYER M2 ;
     RECT 0 0 10 10 ;
    LAYER M3 ;
     RECT 0 0 10 10 ;
    LAYER M4 ;
     RECT 0 0 10 10 ;
    LAYER M5 ;
     RECT 0 0 10 10 ;
    LAYER M6 ;
     RECT 0 0 10 10 ;
  END
END case_block
END LIBRARY
