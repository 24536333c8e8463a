# Stands in for the abstract's hclk pin: the same place at the foot of the west edge, on M5 in place of M4
PIN hclk
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
    LAYER M5 ;
      RECT 0 1.008 0.192 1.032 ;
  END
END hclk
