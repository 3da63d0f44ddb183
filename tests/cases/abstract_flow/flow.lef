VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mini
  FOREIGN mini 0 0 ;
  CLASS BLOCK ;
  SIZE 20.088 BY 10.8 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.084 2.04 ;
    END
  END in_a
  PIN out_data0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.896 5.76 12.096 5.784 ;
    END
  END out_data0
  PIN out_data1
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  11.896 5.888 12.096 5.92 ;
    END
  END out_data1
  PIN out_data2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.896 5.952 12.096 5.976 ;
    END
  END out_data2
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  11.896 6.144 12.096 6.176 ;
    END
  END out_valid
  OBS
    LAYER RVTN ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER RVTP ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M1 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M2 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M3 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M4 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M5 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M6 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M7 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M8 ;
     RECT  0 2.011 20.088 10.8 ;
    LAYER M9 ;
     RECT  0 2.011 20.088 10.8 ;
  END
END mini
END LIBRARY
