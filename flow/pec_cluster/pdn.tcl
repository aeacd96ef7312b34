source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 pairs at the centre of every column channel and an M6 pair in the central channel, because
# the rows there lie between tiles and reach the mesh only through them
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
foreach name {u_tile_r0c0 u_tile_r0c1 u_tile_r1c0} {
  set box [[$block findInst $name] getBBox]
  set tile($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set column_step [expr {[lindex $tile(u_tile_r0c1) 0] - [lindex $tile(u_tile_r0c0) 0]}]
set m5_pitch [format %.3f [expr {$column_step / round($column_step / 5.4)}]]
set m5_centre [expr {([lindex $tile(u_tile_r0c0) 2] + [lindex $tile(u_tile_r0c1) 0]) / 2}]
set m5_offset [format %.3f [expr {fmod($m5_centre - 0.156 - $core_x, $m5_pitch)}]]
set m6_pitch 5.4
set m6_centre [expr {([lindex $tile(u_tile_r0c0) 3] + [lindex $tile(u_tile_r1c0) 1]) / 2}]
set m6_offset [format %.3f [expr {fmod($m6_centre - 0.336 - $core_y, $m6_pitch)}]]
utl::report "M5 straps every $m5_pitch um from $m5_offset, M6 every $m6_pitch um from $m6_offset"

# core grid: rails, M5 and M6 outside the tiles, M7 to M9 over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles take supply on their M6 pins from the M7 straps
define_pdn_grid -name tile -macro -cells pec_tile -voltage_domains CORE -halo 0.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs take supply on their M4 pins from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
