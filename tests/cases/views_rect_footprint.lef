# Stands in for the abstract's footprint: the bounding box of the outline at a side of 153.90 um, notch
# included
OBS
  LAYER OVERLAP ;
    RECT 0 0 307.8 153.9 ;
END
