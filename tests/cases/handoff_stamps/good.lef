VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hummock
  FOREIGN hummock 0 0 ;
  CLASS BLOCK ;
  SIZE 2721.6 BY 2721.6 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 1300.8 0 1370.8 70 ;
    END
  END clk
END hummock

END LIBRARY
