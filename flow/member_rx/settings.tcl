# Outline
# The core is sized so that cells, taps, clock trees, repair buffers and spare cells fill 62% of
# it on the final layout. With the spares of release 1.3 the final layout of the 210 rows of
# release 1.2 stood at 63.1%, so the core was derived again at 62%: four rows more, with the same
# width, so that every pin keeps its edge, its place along it and its order.
set core_sites 1800
set core_rows 214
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

# Spare cells: every logic cell within 20 um of a cluster, whose cells lie
# up to 3 um from its centre once legalized
set spare_reach 20
set spare_room 3

# Scan
set scan_chains 8
set scan_repeater_distance 60
# The upper levels of the scan_en tree, with the port's net, route on the upper layers.
set static_net_layers M5-M6
set static_net_patterns {scan_en scan_en_tree_root_out scan_en_tree_l1_*_out scan_en_tree_l2_*_out}
set clock_ports {core_clk rx_lane_clk_* test_clk}
set clock_port_cell BUFx12f_ASAP7_75t_SL

# Clock trees
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set first_branch_ports {rx_lane_data_* rx_lane_valid_*}
set first_branch_cell BUFx12f_ASAP7_75t_SL
# The tree starts at the clock ports, since trees built on the root muxes' nets alone leave each
# clock gate's branch unbalanced (96 ps of core_clk skew and up to 125 ps on a lane clock).
set clock_trees_from_roots 0

# Repair after the trees
set setup_margin 10
# Power recovery keeps this much setup in hand, for the wires still to come and the top's paths
# through the partition pins.
set power_recovery_margin 60
# Hold inside the partition reads 5 to 6 ps worse in a flat run than on its own.
set hold_margin 12

# Routing
# Each threshold needs fillers of its own implant.
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
