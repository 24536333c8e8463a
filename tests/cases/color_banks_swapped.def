VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limmat_rop ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_color.g_bank\[0\].bank.macro fakeram_256x128 + FIXED ( 108140 62640 ) N ;
    - u_color.g_bank\[2\].bank.macro fakeram_256x128 + FIXED ( 66700 62640 ) N ;
END COMPONENTS
END DESIGN
