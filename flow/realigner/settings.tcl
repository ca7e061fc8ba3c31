# Outline
set die_width 498.5
set die_height 164.43
set core_space 1.08

# Partition row along the south edge, W0 W1 P0 P1 from west to east
set partition_master member_rx
set partition_prefix u_member_
set partition_order {w0 w1 p0 p1}
set partition_channel 6.048
# The west region takes the width that the smaller partitions of release 1.2 left, so the
# top's outline stays as it was.
set west_region_width 79.38
set lane_rows_height 5.4

# Deskew buffer macros along the north edge, two per member
set sram_master fakeram7_256x256
set sram_channel 19.44

# Output registers in the middle of the channel below the SRAMs. Held within 100 um, once the
# scan flops kept the region, they and their selector packed its west end and the global route
# overflowed there by 198.
set output_register_pattern {*odu_*}
set output_register_span 200.0

# Prefetch registers: those that take an SRAM's read data are drawn back after global placement to
# within 20 um of their read data pins.
set prefetch_register_name .word_q
set prefetch_register_reach 20.0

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
# The channel below the SRAMs carries the read data of all four buffers to the selector. Placed
# for timing alone, it crowded at the mouth of W1's SRAM channel, and the global routes there
# took detours of three to five times the estimated length, which cost the selector's paths to
# odu_data up to 258 ps.
set place_routability 1

# Spare cells: every logic cell within 40 um of a cluster, whose cells lie
# up to 3 um from its centre once legalized
set spare_reach 40
set spare_room 3

# Scan: the top's own chains on scan_in[7:0] and scan_out[7:0]
set scan_chains 8
set scan_repeater_distance 60
# The upper levels of the scan_en tree, with the port's net, route on the upper layers.
set static_net_layers M6-M7
set static_net_patterns {scan_en scan_en_tree_root_out scan_en_tree_l1_*_out scan_en_tree_l2_*_out}
set clock_ports {core_clk apb_clk rx_lane_clk_* test_clk}
set clock_port_cell BUFx12f_ASAP7_75t_SL

# Clock trees
# The SRAMs' clock pins join the register tree after it is built, each through a buffer fed at
# least 60 ps (slow corner) ahead of the nearest leaf, since the write registers sit behind a
# clock gate on an early branch. The prefetch registers now stand within 20 um of the read data
# pins, so the read data reach them about as soon as they leave the SRAM: with the SRAMs 90 ps
# ahead, as in the first layouts of release 1.3, they missed hold by up to 30 ps on the global
# routes and took some 1,700 more hold cells, more than the write data take at 60 ps.
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
# Sign-off holds the clock slew at register pins to 60 ps at the typical corner; a few leaves of
# the first top reached 61.4 ps.
set clock_max_sink_slew 60
set late_clock_pins {fakeram7_256x256 clk}
set late_clock_advance 60
set late_clock_reach 80
set late_clock_cell BUFx12f_ASAP7_75t_SL
# Each partition's core_clk pin is delayed until its registers, about 199 ps inside at SS (the
# partition's own tree, with its clock gates), meet the mean of the top's registers.
set partition_clock_match {member_rx core_clk core_clk 199 BUFx4_ASAP7_75t_R}
# In shift every tree's registers are brought to one mean arrival at SS, through delay cells ahead
# of the root muxes' test_clk inputs and the partitions' test_clk pins, but for two offsets. Each
# follows the widest plain register-to-register copy between two trees, which takes no hold cell
# when its launching tree is the later one. The apb_clk tree stays 60 ps ahead for the status
# copy of about 700 bits from the core_clk tree; with the trees 35 ps apart it still took 715
# hold cells. The settings, about 100 bits the other way, pay instead. The partitions' registers,
# about 237 ps inside their test_clk pin, stay 20 ps behind the top's core_clk tree for the
# beat, status and overhead outputs (about 230 bits each) that the top copies; with both level
# they took about 1,200 hold cells.
set clock_root_pattern *clock_mux.clk_out
set shift_tree_advance {u_apb_clock_mux.clk_out 60}
set shift_clock_match {member_rx test_clk 237 20}
set test_clock_delay_cell BUFx4_ASAP7_75t_R

# Repair after the trees
set setup_margin 10
# Hold ahead of routing keeps 5 ps in hand. With none, 401 ends missed the ECO's margin on the
# routed wires, and the ECO's 2,709 hold cells there took rounds of rerouting.
set hold_margin 5
set hold_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO on the routed wires
# Cells with at least 10 ps of setup beyond the ECO's aim take RVT where the paths allow it.
set threshold_recovery_guard 10
# The cells towards the partitions' reset pins keep their threshold. Their bound ends at the pin
# here, but the partition's input buffer and hold cells follow it, about 130 ps at SS, so the flat
# reading has far less slack than this level sees. With RVT on them it missed by 133 ps.
set threshold_recovery_held_to {u_member_*/core_rst_n u_member_*/rx_lane_rst_n_*}
# Sign-off read the slew of some of the top's long nets up to 70% above the flow's extraction
# (scan_mode at the partition pins, 1.76 against 1.39 ns), so the ECO holds every net to 80% of
# the cells' 320 ps.
set eco_slew_limit 256
# Hold at FF is aimed 10 ps past zero on the routed wires. A flat reading of both levels reads the
# paths between the levels up to 4.7 ps otherwise than the partition's timing views do, so 10 ps
# keeps the flat goal of 5 ps. Release 1.2 aimed at 20 ps for the few input ports below, and paid
# for it in hold cells on every endpoint.
set eco_hold_margin 10
# Setup on the routed wires is aimed 12 ps past zero, so that the flat reading of both levels, which
# reads the same wires, keeps 10 ps.
set eco_setup_margin 12
# Inputs whose flat hold reads worse than this level's own (their reference moves with the
# partitions' registers), and the hold that they keep at FF in every mode, through delay cells
# right behind the port
set port_hold_ports {signal_fail* scan_in* scan_en}
set port_hold_margin 30
set port_hold_cell BUFx2_ASAP7_75t_R

# Routing
# Each threshold needs fillers of its own implant.
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
