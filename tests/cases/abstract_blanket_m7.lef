VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_blanket
  FOREIGN abstract_blanket 0 0 ;
  CLASS BLOCK ;
  SIZE 4.8 BY 3.2 ;
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.584 0.192 1.608 ;
    END
  END clock
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1.2 0.1 2.8 3.1 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT 0 0 4.8 3.2 ;
    LAYER M7 ;
      RECT 0 0 4.8 3.2 ;
  END
END abstract_blanket
END LIBRARY
