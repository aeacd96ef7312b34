# clk insertion at the top's registers, the tiles' clock pins and the link output registers,
# one corner a session, on the outputs of a whole sign-off run of the cluster
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set signoff $::env(CLUSTER_SIGNOFF)

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  if {$role eq "typical"} {
    read_liberty $platform/lib/NLDM/$sram.lib
  } else {
    read_liberty $::env(SRAM_VIEWS)/${sram}_$role.lib
  }
}
read_liberty $::env(TILE_VIEWS)/pec_tile_$role.lib
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef

# the corner variables as sign-off sets them
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

proc report_group {name pins} {
  if {![llength $pins]} {
    error "no clock pin in the group $name"
  }
  set middle {}
  set late {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set sum 0.0
  foreach arrival $middle {
    set sum [expr {$sum + $arrival}]
  }
  set sorted [lsort -real $middle]
  puts [format "%s %-22s %5d  first %6.1f  mean %6.1f  last %6.1f  latest late %6.1f" $::corner $name \
    [llength $pins] [lindex $sorted 0] [expr {$sum / [llength $pins]}] [lindex $sorted end] \
    [lindex [lsort -real $late] end]]
}

set top {}
set tiles {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock == 1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "pec_tile"} {
    lappend tiles $pin
  } elseif {![string match fakeram* $master]} {
    lappend top $pin
  }
}
set link {}
foreach cell [get_fanin -to [get_ports {net_out_valid net_out_data* net_in_ready}] -startpoints_only -only_cells] {
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    lappend link [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
}

report_group "top registers" $top
report_group "tile clock pins" $tiles
report_group "link output registers" $link
