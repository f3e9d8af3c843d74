# reference.lef without its supply pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qlb_slice
  FOREIGN qlb_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 50.404 BY 40.84 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.152 0 25.176 0.084 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 50.404 40.84 ;
    LAYER M7 ;
     RECT  0 0 50.404 40.84 ;
  END
END qlb_slice

END LIBRARY
