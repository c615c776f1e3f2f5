# Strap die abstract with M7 obstructed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO strap_die
  FOREIGN strap_die 0 0 ;
  CLASS BLOCK ;
  SIZE 24 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 7.008 0 7.552 20 ;
        RECT 19.008 0 19.552 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 5.728 0 6.272 20 ;
        RECT 17.728 0 18.272 20 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 24 20 ;
    LAYER M6 ;
     RECT 0 0 24 20 ;
    LAYER M7 ;
     RECT 0 0 24 20 ;
  END
END strap_die

END LIBRARY
