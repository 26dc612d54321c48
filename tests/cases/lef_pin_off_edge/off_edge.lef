# Four pins of the top's abstract, with hdr_valid 5 um inside the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO stewartia_pcl
  FOREIGN stewartia_pcl 0 0 ;
  CLASS BLOCK ;
  SIZE 2833.92 BY 2342.34 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1415.9 0 1416.1 1 ;
    END
  END clk
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5 1335.08 5.72 1335.28 ;
    END
  END hdr_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2833.2 1267.88 2833.92 1268.08 ;
    END
  END res_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1405.82 0 1406.02 0.72 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 2333 2833.92 2337 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 2308 2833.92 2312 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2833.92 2342.34 ;
  END
END stewartia_pcl
END LIBRARY
