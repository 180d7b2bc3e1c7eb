VERSION 5.8 ;
DESIGN hwc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207036 328590 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104652 328548 ) N ;
    - lane_rd_valid[0] + NET lane_rd_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 34860 ) N ;
END PINS
END DESIGN
