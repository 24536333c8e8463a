VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limmat_rop ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 300024 10260 ) N ;
END COMPONENTS
END DESIGN
