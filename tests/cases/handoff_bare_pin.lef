# expect: signal pins without a shape
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_case
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;

  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 2.000 10 2.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 4.000 10 4.288 ;
    END
  END VSS
  OBS
    LAYER M3 ;
      RECT 0 0 5 10 ;
    LAYER M4 ;
      RECT 0 0 10 5 ;
    LAYER M5 ;
      RECT 0 0 5 10 ;
    LAYER M6 ;
      RECT 0 0 10 1 ;
  END
END handoff_case

END LIBRARY
