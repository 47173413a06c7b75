VERSION 5.8 ;
DESIGN rlm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 205200 ) ( 160110 205200 ) ( 160110 123120 ) ( 246348 123120 ) ( 246348 0 ) ;
PINS 3 ;
    - cov_tdata[0] + NET cov_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 162348 123000 ) N ;
    - est_tdata[0] + NET est_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 159990 125100 ) N ;
    - ind_valid + NET ind_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 40000 120 ) N ;
END PINS
END DESIGN
