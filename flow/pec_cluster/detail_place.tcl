source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/3_1_spares.odb
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# a buffer at every port, then slew, load and fanout, scan_en among them
buffer_ports -inputs -outputs

# Timing repair after the tree may take a port's buffer away again, which once left the reset
# synchronizers on the rst_n port itself. The nets between ports and their buffers stay as they are.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
set_dont_touch [get_nets -of_objects [all_outputs]]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

detailed_placement
improve_placement
check_placement -verbose

# setup at the slow corner, ideal clocks, placement parasitics
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_worst_slack -max
report_tns
report_design_area
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_2_detail_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
