source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/2_3_pdn.odb
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]

source $platform/setRC.tcl
# the tree will be built on M5, not at the platform's average clock wire
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

global_placement -timing_driven -density 0.60

source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
