# reference.lef with the VDD strap at x 8.4 um moved 0.5 um east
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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  33.4 2.16 37 38.68 ;
        RECT  8.9 2.16 12.5 38.68 ;
        RECT  23.97 2.151 24.47 38.689 ;
        RECT  22.45 2.151 22.95 38.689 ;
        RECT  20.93 2.151 21.43 38.689 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  38 2.16 41.6 38.68 ;
        RECT  13 2.16 16.6 38.68 ;
        RECT  36.47 2.151 36.97 38.689 ;
        RECT  34.95 2.151 35.45 38.689 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 50.404 40.84 ;
    LAYER M7 ;
     RECT  0 0 50.404 40.84 ;
  END
END qlb_slice

END LIBRARY
