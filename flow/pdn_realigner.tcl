# Power grid of realigner
# Rails on M1 and M2, M5 and M6 straps over the top's own rows, an M7 to M9 mesh over everything.
# M8 rows are twice as dense over the SRAM row, which draws about twice the current density of
# the partitions. The partitions' M6 pins and the SRAMs' M4 pins join through macro grids.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_bottom [expr {[[$block getCoreArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set m8_pitch 10.8
set m8_dense_pitch 5.4
set m8_lower_count [expr {int(($sram_bottom - $core_bottom) / $m8_pitch)}]
set m8_upper_count [expr {int(($core_top - $sram_bottom) / $m8_dense_pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 2.7 \
  -number_of_straps $m8_lower_count
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_dense_pitch \
  -offset [expr {$sram_bottom - $core_bottom + 1.35}] -number_of_straps $m8_upper_count
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps land on their M6 rows
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partition_master \
  -halo {0 0 0 0}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across the M4 pins, M6 straps up to the mesh
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.72
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
