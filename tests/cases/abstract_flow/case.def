VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 10800 ) ;
TRACKS X 116 DO 250 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 134 STEP 80 LAYER Pad ;
TRACKS X 116 DO 250 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 134 STEP 80 LAYER M9 ;
TRACKS X 116 DO 250 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 134 STEP 80 LAYER M8 ;
TRACKS X 16 DO 314 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 169 STEP 64 LAYER M7 ;
TRACKS X 60 DO 417 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 169 STEP 64 LAYER M6 ;
TRACKS X 12 DO 419 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M5 ;
TRACKS X 45 DO 557 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M4 ;
TRACKS X 9 DO 558 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M3 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 39 STEP 270 LAYER M2 ;
TRACKS X 9 DO 558 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 35 STEP 570 ;
GCELLGRID Y 0 DO 18 STEP 570 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2028 ) N ;
    - out_data0 + NET out_data0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 11996 5772 ) N ;
    - out_data1 + NET out_data1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 11996 5904 ) N ;
    - out_data2 + NET out_data2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 11996 5964 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 11996 6160 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M2 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M3 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M4 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M5 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M6 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M7 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M8 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - LAYER M9 RECT ( 12096 5400 ) ( 20088 10800 ) ;
    - PLACEMENT RECT ( 12096 5400 ) ( 20088 10800 ) ;
END BLOCKAGES
NETS 5 ;
    - in_a ( PIN in_a ) + USE SIGNAL ;
    - out_data0 ( PIN out_data0 ) + USE SIGNAL ;
    - out_data1 ( PIN out_data1 ) + USE SIGNAL ;
    - out_data2 ( PIN out_data2 ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
