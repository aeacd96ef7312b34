# The top is held to its 350 ps share of the stall's second cycle at the tiles' stall pins, the
# repeaters' enables and the kernel SRAMs' address pins, so that the tiles keep their 450 ps whatever
# their present views ask. Each bound adds the pin's own check, so it limits the arrival at the pin;
# sign-off still times the constraints as written.
set tiles [get_cells -filter "ref_name == pec_tile"]
set stall_pins [get_pins -of_objects $tiles -filter "lib_pin_name == stall"]
set stall_registers {}
foreach cell [get_fanin -to $stall_pins -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne ""} {
    lappend stall_registers $cell
  }
}

set gated_clocks {}
foreach flop [get_fanin -to [get_pins -of_objects $tiles -filter "lib_pin_name =~ bc_*"] -startpoints_only -only_cells] {
  lappend gated_clocks [get_full_name [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]]]
}
set repeater_enables {}
foreach net [lsort -unique $gated_clocks] {
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  if {[string match ICG* [get_property $gate ref_name]]} {
    lappend repeater_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}

set sram_addresses [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name =~ addr_in*"]

# Each pin's check is read from the ideal clocks of the first reading of the constraints. Once the
# tree is built the bounds count from the launching register's own clock pin, so they still limit
# the time after the clock edge.
set period [get_property [get_clocks clk] period]
if {![info exists budget_limits]} {
  set budget_limits {}
  foreach pin [concat $stall_pins $repeater_enables $sram_addresses] {
    set path [find_timing_paths -from $stall_registers -to $pin -path_delay max]
    if {$path ne ""} {
      lappend budget_limits $pin [expr {350 + $period - [get_property $path required]}]
    }
  }
}
set budget_latency {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set budget_latency -ignore_clock_latency
}
foreach {pin limit} $budget_limits {
  set_max_delay $limit {*}$budget_latency -from $stall_registers -to $pin
}
utl::report "stall budget: [llength $stall_registers] registers to [expr {[llength $budget_limits] / 2}] pins"
