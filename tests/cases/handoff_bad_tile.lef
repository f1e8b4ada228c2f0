# Tile abstract one database unit wider than its GDS, with a pin the GDS lacks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fru_tile
  FOREIGN fru_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 78.193 BY 54.54 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.288 0 18.312 0.084 ;
    END
  END clk
  PIN clock_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 0 29.544 0.084 ;
    END
  END clock_in
  OBS
    LAYER M1 ;
     RECT  0 0 78.193 54.54 ;
  END
END fru_tile
END LIBRARY
