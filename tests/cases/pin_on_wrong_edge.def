VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limmat_rop ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 30012 ) N ;
END PINS
END DESIGN
