# the port delays count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$::env(PORT_CLOCK_LEAD) > 0} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  read_sdc $::env(TILE_SDC)
  estimate_parasitics -placement
}

# repair takes out buffers where that gains time, the port buffers too, and sign-off asks for one at
# every port, so they are kept as placed
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    set_dont_touch [get_cells [[lindex $cells 0] getName]]
    incr kept
  }
}
utl::report "port buffers kept: $kept of [llength [$block getBTerms]] ports"

# setup at the slow corner and hold at both, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
