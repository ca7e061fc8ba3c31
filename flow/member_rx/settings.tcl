# Outline
# The core is sized so that cells, taps and repair buffers fill 62% of it after placement.
set core_sites 1622
set core_rows 191
set core_space 1.08

# Layers
set min_routing_layer M2
set max_routing_layer M6
set clock_min_layer M4
set pin_layer_horizontal_edge M5
set power_pin_layer M6

# Pins
set pin_corner_keepout 2.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0
set macro_halo_x 0.0
set macro_halo_y 0.0

# Placement
set place_density 0.68
