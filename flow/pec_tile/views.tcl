# one corner a session: with several loaded, every view would take the slow clock-to-output
set corner $::env(VIEW_CORNER)
set name [dict get {SS slow TT typical FF fast} $corner]
foreach library $::env([dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints without drivers, since a driver on the clock port would count into every arc
set channel [open $::env(TILE_SDC)]
set lines [split [read $channel] \n]
close $channel
set constraints $::env(OBJECTS_DIR)/pec_tile_views.sdc
set channel [open $constraints w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
set ::clock_tree_built 1
read_sdc $constraints
read_spef $::env(RESULTS_DIR)/6_final.spef

file mkdir $::env(TILE_VIEWS)
write_timing_model -library_name pec_tile_$name -cell_name pec_tile $::env(TILE_VIEWS)/pec_tile_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/pec_tile.lef
}
