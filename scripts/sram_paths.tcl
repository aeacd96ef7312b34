# worst slack of each group of SRAM paths at one corner, on a cluster sign-off run's layout and
# extracted wires, with the functional constraints and the corner's views and derates
source flow/pec_cluster/libraries.tcl
read_db $::env(SIGNOFF_RUN)/layout/final.odb
read_spef $::env(SIGNOFF_RUN)/parasitics/$corner.spef
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

set kernel [get_cells -hierarchical u_rowctl*.u_ksram.u_macro]
set column [get_cells -hierarchical u_colctl*.u_colmem.u_macro]
if {[llength $kernel] != 2 || [llength $column] != 4} {
  puts "FAIL found [llength $kernel] kernel SRAMs and [llength $column] column memories"
  exit 1
}
set kernel_clocks [get_pins -of_objects $kernel -filter "name == clk"]
set column_clocks [get_pins -of_objects $column -filter "name == clk"]
set kernel_inputs [get_pins -of_objects $kernel -filter "direction == input && name != clk"]
set column_inputs [get_pins -of_objects $column -filter "direction == input && name != clk"]

proc worst {name delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts "FAIL $name: no path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-42s %s %s %+7.1f ps  %s" $name $::corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $end]
}

if {$corner eq "SS"} {
  worst "kernel SRAM reads" max -from $kernel_clocks
  worst "column memory reads" max -from $column_clocks
  worst "into the kernel SRAMs" max -to $kernel_inputs
  worst "into the column memories" max -to $column_inputs
}
worst "into the kernel SRAMs" min -to $kernel_inputs
worst "into the column memories" min -to $column_inputs
worst "SRAM reads" min -from [concat $kernel_clocks $column_clocks]
