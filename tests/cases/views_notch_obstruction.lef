# Added to the obstructions of the hand-off abstract: an M3 shape that lies in the notch for any side
# a from 105 to 200 um
OBS
  LAYER M3 ;
    RECT 200 100 210 101 ;
END
