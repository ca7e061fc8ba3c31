# Outline
set die_width 498.5
set die_height 164.43
set core_space 1.08

# Partition row along the south edge, W0 W1 P0 P1 from west to east
set partition_master member_rx
set partition_prefix u_member_
set partition_order {w0 w1 p0 p1}
set partition_channel 6.048
set west_region_width 63.4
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

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 2.16

# Rows keep clear of every macro, wider on the SRAM pin edges
set macro_halo_x 2.16
set macro_halo_y 1.08

# Placement
set place_density 0.65

# Scan: the top's own chains on scan_in[7:0] and scan_out[7:0]
set scan_chains 8
set scan_repeater_distance 60
set clock_ports {core_clk apb_clk rx_lane_clk_* test_clk}
set clock_port_cell BUFx12f_ASAP7_75t_SL

# Clock trees
# The SRAMs' clock pins join the register tree after it is built, each through a buffer fed at
# least 60 ps (slow corner) ahead of the nearest leaf, since the write registers sit behind a
# clock gate on an early branch.
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
# Sign-off holds the clock slew at register pins to 60 ps at the typical corner; a few leaves of
# the first top reached 61.4 ps.
set clock_max_sink_slew 60
set late_clock_pins {fakeram7_256x256 clk}
set late_clock_advance 60
set late_clock_reach 60
set late_clock_cell BUFx12f_ASAP7_75t_SL
# Each partition's core_clk pin is delayed until its registers, about 169 ps inside at SS (the
# partition's own tree), meet the mean of the top's registers; its test_clk pin is delayed in
# shift to the functional arrival of its core_clk pin.
set partition_clock_match {member_rx core_clk core_clk 169 BUFx4_ASAP7_75t_R}
set shift_clock_match {member_rx test_clk core_clk BUFx4_ASAP7_75t_R}

# Repair after the trees
set setup_margin 10
set hold_margin 5

# ECO on the routed wires
# Sign-off read the slew of some of the top's long nets up to 70% above the flow's extraction
# (scan_mode at the partition pins, 1.76 against 1.39 ns), so the ECO holds every net to 80% of
# the cells' 320 ps.
set eco_slew_limit 256
# The shift inputs count from a reference that reads late at FF with both corners loaded, and a
# flat reading of both levels counts from a mean that the partitions' lane registers bring
# earlier still (apb_presetn: +35 ps here, -7.5 ps flat).
set eco_input_hold_margin 50
set eco_delay_cell BUFx2_ASAP7_75t_R
# The lane resets reach the partitions' core-side registers about 90 ps late in shift.
set eco_partition_reset_delay 70

# Routing
# Each threshold needs fillers of its own implant.
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
