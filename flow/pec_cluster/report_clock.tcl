# clock arrivals by group, late at the slow corner, for the tree's plan
proc arrival_row {name pins} {
  if {[llength $pins] == 0} {
    return [format "%-28s %5d" $name 0]
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set sorted [lsort -real $arrivals]
  return [format "%-28s %5d %8.1f %8.1f %8.1f %8.1f" $name [llength $pins] [lindex $sorted 0] \
    [expr {$sum / [llength $pins]}] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set clock_pins [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock == 1"]
set top_pins {}
set tile_pins {}
foreach pin $clock_pins {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "pec_tile"} {
    lappend tile_pins $pin
  } elseif {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_pins $pin
  }
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
set stall_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_stall.stall_q*] -filter "lib_pin_name == CLK"]
set link_pins {}
foreach cell [get_fanin -to [get_ports {net_out_valid net_out_data* net_in_ready}] -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]} {
    lappend link_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
}
set apb_pins [get_pins -of_objects [all_registers -clock pclk -cells] -filter "is_register_clock == 1"]

set report [open $::env(REPORTS_DIR)/$clock_report w]
puts $report [format "%-28s %5s %8s %8s %8s %8s" group pins first mean last spread]
puts $report [arrival_row "top registers" $top_pins]
puts $report [arrival_row "tile clock pins" $tile_pins]
foreach pin $tile_pins {
  puts $report [arrival_row "  [get_full_name $pin]" [list $pin]]
}
puts $report [arrival_row "SRAM clock pins" $sram_pins]
foreach pin $sram_pins {
  puts $report [arrival_row "  [get_full_name [get_cells -of_objects $pin]]" [list $pin]]
}
puts $report [arrival_row "stall_q registers" $stall_pins]
puts $report [arrival_row "link output registers" $link_pins]
puts $report [arrival_row "apb registers (pclk)" $apb_pins]
close $report
