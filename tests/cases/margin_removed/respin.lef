VERSION 5.8 ;
MACRO mini
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1.164 0.2 1.188 ;
    END
  END a
  OBS
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  2.16 0 20 10 ;
  END
END mini
END LIBRARY
