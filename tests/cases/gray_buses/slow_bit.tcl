# Bit 1 of lane 2's write pointer reaches its first synchronizer stage 900 ps late
set stage1 [get_pins -hierarchical {*g_lane[2].u_lane_fifo.g_gray_sync[1].u_write_gray_sync.stage1*/D}]
if {[llength $stage1] != 1} {
  check_fail "the planted fault finds [llength $stage1] first stages"
}
set driver [get_pins -of_objects [get_nets -of_objects $stage1] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $stage1 900
