source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS_DIR)/4_cts.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(REPORTS_DIR)

# signals up to M7, which is free over the tiles but for the supply straps
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# global route, which stops on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is repaired on the global routes, hold is not. Their estimate of the clock wires put the
# branch to the middle columns 40 ps early, and hold repair on it added 3,250 buffers that the
# routed tree does not need.
repair_design
repair_timing -setup -setup_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/5_1_route.odb

# last repairs on extracted wires, each round routed again: the register tree evened out first
# (the tile tree is dont_touch and stays as built), then setup and hold
repair_routed_clocks $platform/rcx_patterns.rules
repair_routed $platform/rcx_patterns.rules
check_routed_wiring $reports/route_drc_final.rpt

check_antennas -report_file $reports/antennas.rpt
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
