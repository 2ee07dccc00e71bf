VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tiny_top 0 0 ;
  SIZE 2.16 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.516 0.2 0.54 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.308 0.2 1.332 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.96 1.092 2.16 1.116 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.4 0 0.448 2.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1.6 0 1.648 2.16 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.2 0.2 1.96 1.96 ;
  END
END tiny_top

END LIBRARY
