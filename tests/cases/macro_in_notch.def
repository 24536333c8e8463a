VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limmat_rop ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_rob.u_meta.macro fakeregfile_128x64 + FIXED ( 200000 100000 ) S ;
END COMPONENTS
END DESIGN
