source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]
read_libraries $::env(VIEW_CORNER)
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
set physical [get_cells -quiet -filter "ref_name =~ FILLER* || ref_name =~ TAPCELL* || ref_name =~ DECAP*" *]
if {[llength $physical]} {
  error "the netlist holds [llength $physical] fill, tap or decap cells"
}
puts "netlist: $::env(VIEW_TOP) with [llength [get_cells *]] instances, no fill, tap or decap cell"

read_spef $::env(VIEW_SPEF)
check_annotation

# the constraints alone, with nothing else sourced
if {[info exists ::env(VIEW_SDC)]} {
  read_sdc $::env(VIEW_SDC)
} else {
  create_clock -name clk -period $::env(VIEW_PERIOD) [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
}
report_checks -path_delay min_max -format full_clock_expanded -digits 1
if {![llength [find_timing_paths -path_delay max]]} {
  error "no timed path"
}

# Slacks against those under the constraints as sign-off reads them. Resolving
# the delays drops only the credit for the clock path that the reference
# register shares with the others, so a port's slack may fall by that
# register's spread of early and late arrival and never rise. A port timed
# against both clocks may move either way by the latest reference arrival, on
# its bound against the other clock, and an endpoint by the widest of these.
if {[info exists ::env(VIEW_BASELINE)]} {
  set tolerance 0.01
  set slacks [port_slacks]
  set channel [open $::env(VIEW_BASELINE).slacks]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != [dict size $slacks]} {
    error "[dict size $slacks] ports here, [llength $lines] under the constraints as read"
  }
  set widest 0.0
  set rises {}
  set exact 0
  set closest 0.0
  set moved 0
  set farthest 0.0
  foreach line $lines {
    lassign [split $line \t] port hold setup spread shift
    set widest [expr {max($widest, $spread, $shift)}]
    dict set rises $port $shift
    if {![dict exists $slacks $port]} {
      error "port $port is missing"
    }
    foreach side {hold setup} before [list $hold $setup] after [dict get $slacks $port] {
      if {($before eq "") != ($after eq "")} {
        error "$port $side slack was '$before' and is '$after'"
      }
      if {$before eq ""} continue
      set loss [expr {$before - $after}]
      if {$loss < -$shift - $tolerance || $loss > max($spread, $shift) + $tolerance} {
        error [format "%s %s slack %.2f, was %.2f with a reference spread of %.2f" $port $side $after $before $spread]
      }
      if {$shift > 0} {
        incr moved
        set farthest [expr {max($farthest, abs($loss))}]
      } else {
        incr exact
        set closest [expr {max($closest, $loss)}]
      }
    }
  }
  puts [format "port slacks: %d of %d within %.2f ps of the constraints as read, %d of ports timed on both clocks moved by up to %.1f ps" \
    $exact [expr {$exact + $moved}] $closest $moved $farthest]

  set ends [endpoint_slacks]
  set channel [open $::env(VIEW_BASELINE).ends]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != [dict size $ends]} {
    error "[dict size $ends] endpoints here, [llength $lines] under the constraints as read"
  }
  set changed 0
  set most 0.0
  foreach line $lines {
    lassign [split $line \t] side group end before
    set key [list $side $group $end]
    if {![dict exists $ends $key]} {
      error "no $side slack at $end in group $group"
    }
    set rise [expr {[dict exists $rises $end] ? [dict get $rises $end] : 0}]
    set loss [expr {$before - [dict get $ends $key]}]
    if {$loss < -$rise - $tolerance || $loss > $widest + $tolerance} {
      error [format "%s slack at %s %.2f, was %.2f" $side $end [dict get $ends $key] $before]
    }
    if {abs($loss) > $tolerance} {
      incr changed
    }
    set most [expr {max($most, abs($loss))}]
  }
  puts [format "endpoint slacks: %d of %d as under the constraints as read, the rest within %.1f ps" \
    [expr {[llength $lines] - $changed}] [llength $lines] $most]
}
