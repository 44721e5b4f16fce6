VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sap_sector
  FOREIGN sap_sector 0 0 ;
  CLASS BLOCK ;
  SIZE 1288.32 BY 1708.56 ;
  PIN sec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  299.9 0 300.1 0.72 ;
    END
  END sec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  54.2 0 57.4 1708.56 ;
        RECT  129.8 0 133 1708.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  16.4 0 19.6 1708.56 ;
        RECT  92 0 95.2 1708.56 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
        RECT  2 2 1286.32 1706.56 ;
  END
END sap_sector

END LIBRARY
