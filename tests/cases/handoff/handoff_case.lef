VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 6.72 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 1 20 3 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1 0 1.2 0.8 ;
    END
  END clk
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  3 0 3.2 0.8 ;
    END
  END data
  OBS
    LAYER Metal4 ;
     RECT  0 0 20 6.72 ;
    LAYER Metal5 DESIGNRULEWIDTH 0.2 ;
     RECT  0 0.31 20 1.37 ;
     RECT  0 1.99 20 2.90 ;
     RECT  0 3.67 20 4.73 ;
     RECT  0 4.73 20 6.72 ;
  END
END handoff_case
END LIBRARY
