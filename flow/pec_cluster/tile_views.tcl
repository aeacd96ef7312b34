source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TILE_DB)

# without a driver on the clock port, which would count into every arc
set ::timing_views 1
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name pec_tile_$name -cell_name pec_tile $::env(TILE_VIEWS)/pec_tile_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/pec_tile.lef
}
