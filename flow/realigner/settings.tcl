# Outline
set die_width 468.0
set die_height 156.6
set core_space 1.08

# Partition row along the south edge, W0 W1 P0 P1 from west to east
set partition_master member_rx
set partition_order {w0 w1 p0 p1}
set partition_channel 6.048
set west_region_width 86.4
set lane_rows_height 5.4

# Deskew buffer macros along the north edge, two per member
set sram_master fakeram7_256x256
set sram_channel 19.44

# Output registers in the middle of the channel below the SRAMs
set output_register_pattern {*odu_*}
set output_register_span 100.0

# Layers
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4
set partition_blocked_layers {M1 M2 M3 M4 M5 M6}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set output_pin_layers {M5 M7}

# Pins
set output_pin_span 60.0
set pin_corner_keepout 3.0

# Timing gate
set unstitched_scan_outputs {scan_out\[*\]}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 2.16

# Rows keep clear of every macro, wider on the SRAM pin edges
set macro_halo_x 2.16
set macro_halo_y 1.08

# Placement
set place_density 0.65
