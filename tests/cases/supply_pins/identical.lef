# reference.lef with the supply shapes in another order and number format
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
        RECT  8.400 2.160 12.000 38.680 ;
        RECT  23.970 2.151 24.470 38.689 ;
        RECT  33.400 2.160 37.000 38.680 ;
        RECT  22.45 2.151 22.95 38.689 ;
        RECT  20.93 2.151 21.43 38.689 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  13 2.16 16.6 38.68 ;
      LAYER M9 ;
        RECT  41.6 38.68 38 2.16 ;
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
