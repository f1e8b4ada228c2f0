# Top abstract with faults: s_smp_tvalid on the east edge, apb_psel on the
# north edge, clk inside the die, no s_hpf_* pin, VDD without M8, M7 open
# and M8 and M9 blocked
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO karshi_fru
  FOREIGN karshi_fru 0 0 ;
  CLASS BLOCK ;
  SIZE 438.48 BY 243.54 ;
  PIN s_smp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  438.396 30.48 438.48 30.504 ;
    END
  END s_smp_tvalid
  PIN m_pix_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  438.396 82.32 438.48 82.344 ;
    END
  END m_pix_tvalid
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.816 243.456 60.84 243.54 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.104 10.0 241.128 10.084 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  240.96 0 240.992 0.069 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  429.21 2.151 430.81 241.389 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  434.71 2.151 436.31 241.389 ;
      LAYER M8 ;
        RECT  3.792 234.81 435.912 236.41 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M2 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M3 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M4 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M5 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M6 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M8 ;
     RECT  0 0 438.48 243.54 ;
    LAYER M9 ;
     RECT  0 0 438.48 243.54 ;
  END
END karshi_fru
END LIBRARY
