# timing on the extracted wires, with the port delays anchored at this layout's mean clock arrival;
# the wires are read again since they set the loads that the constraints reset
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1

# insertion and skew at the registers, against their mean arrival
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  utl::report [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# limits, with scan_en free since sign-off holds its constant tree to them too
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 1
set_case_analysis 0 [get_ports scan_en]

# cells by threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr counts $flavor
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  utl::report [format "cells %-4s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set core [$block getCoreArea]
utl::report [format "cells %d, %.1f um2, %.1f%% of the core" $total $area \
  [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
