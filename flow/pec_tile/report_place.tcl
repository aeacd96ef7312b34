source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at the slow corner, hold at both
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes slow -group_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1

# the longest paths inside the tile and from its inputs
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 5 \
  -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells by threshold voltage
set block [ord::get_db_block]
set counts {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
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
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
utl::report [format "cells %d, %.1f um2, %.1f%% of the core (%.1f um2)" $total $area \
  [expr {100.0 * $area / $core_area}] $core_area]

# congestion as the router sees it after placement
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
