# hold repair passes over the scan inputs behind port registers, since a buffer there loads the
# register's output, which the estimate here holds to its 100 ps budget more tightly than sign-off
# does; each such input under the margin gets a buffer of its own
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set short {}
  foreach pin [get_pins */SI] {
    if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
      lappend short [get_full_name $pin]
    }
  }
  utl::report "scan inputs under the hold margin: [llength $short]"
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach pin $short {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] \
      -buffer_name hold_scan -net_name hold_scan
  }
  detailed_placement
  global_route -end_incremental
}

# scan_en is constant in both modes, so repair leaves its tree alone, while sign-off holds its pins to
# the slew limit too; the tree is repaired with the enable free, after the last timing repair
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
