# Stands in for the abstract's axi_bready pin, which belongs on the south edge: on M4 at the west edge,
# below the first of its pins
PIN axi_bready
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
    LAYER M4 ;
      RECT 0 0.5 0.192 0.524 ;
  END
END axi_bready
