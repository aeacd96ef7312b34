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

# The chip's bumps stand on a 40 um grid centred on the cluster, VDD and VSS in alternate columns.
# An M9 pair every 20 um, centred on each bump column, puts a strap of each net under every pad.
set die [$block getDieArea]
set bump_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set m9_pitch 20.0
set m9_offset [format %.3f [expr {fmod($bump_x - 1.6 - $core_x + 10 * $m9_pitch, $m9_pitch)}]]
utl::report "M9 pairs every $m9_pitch um from $m9_offset, centred on the bump columns"

# core grid: rails, M5 and M6 outside the tiles, M7 to M9 over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 at its widest and three times the M9 density, because the west strip's SRAMs reach the nearest
# VSS bump column, 56 um east, through M8 alone
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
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

# North pins up on M7, clear of the straps
# Row 1 ends 1.08 um under the north edge, too little room for the stacks from M5 up to M7 that the
# scan ports over the tiles need, so each pin of that edge moves to the nearest free M7 track that
# keeps 0.1 um from the straps.
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m7} {
        lappend straps [list [expr {[$wire xMin] - 0.1 * $dbu}] [expr {[$wire xMax] + 0.1 * $dbu}]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_pin [expr {[$m7 getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
set north {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == $die_top} {
      lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
  }
}
set used {}
foreach entry [lsort -integer -index 0 $north] {
  lassign $entry x name
  set index [expr {round(($x - [lindex $tracks 0]) / double($pitch))}]
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set track [lindex $tracks $candidate]
    if {$track eq "" || [lsearch -exact $used $candidate] >= 0 || [lsearch -exact $used [expr {$candidate - 1}]] >= 0 \
        || [lsearch -exact $used [expr {$candidate + 1}]] >= 0} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$track + $half_pin > [lindex $strap 0] && $track - $half_pin < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    utl::error FLW 30 "no free M7 track near $name"
  }
  lappend used $candidate
  place_pin -pin_name $name -layer M7 -location [list [expr {$track / double($dbu)}] [expr {$die_top / double($dbu)}]] \
    -force_to_die_boundary
}
utl::report "[llength $north] north pins moved to M7"

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
