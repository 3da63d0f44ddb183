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
     RECT  1.5 2.988 2.16 3.012 ;
     RECT  0.8 5.388 2.16 5.412 ;
  END
END mini
END LIBRARY
