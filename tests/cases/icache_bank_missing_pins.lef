VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO icache_bank
  FOREIGN icache_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 112.968 BY 98.55 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.496 98.15 56.52 98.55 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.02 0 1.14 98.55 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  1.212 0 1.332 98.55 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 112.968 98.55 ;
  END
END icache_bank

END LIBRARY
