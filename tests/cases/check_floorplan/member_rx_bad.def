VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN member_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 70000 ) ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - lane_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - beat_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 35000 69988 ) N ;
    - rx_lane_data_0[0] + NET rx_lane_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10012 69958 ) N ;
    - rx_lane_clk_1 + NET rx_lane_clk_1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5020 42 ) N ;
    - beat_valid + NET beat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 69958 ) N ;
END PINS
END DESIGN
