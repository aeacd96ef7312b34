source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]
# one corner a session, since with several loaded the fast view took the slow delays
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_verilog $::env(VIEW_NETLIST)
link_design pec_cluster
read_spef $::env(VIEW_SPEF)
check_annotation

set mode $::env(VIEW_MODE)
signoff_variables $corner $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set written $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_OUT)]]_raw.sdc
write_sdc -no_timestamp $written

# the clock arrival at a register's pin, early and late, as report_arrival gives it
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || "---" in [list $early $late]} {
    error "no rising arrival of $clock at $pin: $text"
  }
  return [list $early $late]
}

# Each delay that counts from a register's clock pin is put in time from the
# clock's edge at its port, by the arrival at that pin at the session's corner:
# the late arrival for -max and the early one for -min, on inputs and outputs
# alike, as the timer takes them. The file holds at that corner only.
set channel [open $written]
set lines [split [string trimright [read $channel]] \n]
close $channel
set resolved {}
set references {}
set spreads {}
set clocks {}
set latest {}
foreach line $lines {
  if {[string match *-reference_pin* $line]} {
    set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
    if {![regexp $pattern $line -> command delay clock side pin ports]} {
      error "unread delay with a reference pin: $line"
    }
    if {![regexp {^\[get_ports \{([^\}]+)\}\]$} $ports -> port]} {
      error "a delay on more than one port: $line"
    }
    if {![dict exists $references $pin]} {
      dict set references $pin [clock_arrival $pin $clock]
    }
    lassign [dict get $references $pin] early late
    set spread [expr {$late - $early}]
    if {![dict exists $spreads $port] || [dict get $spreads $port] < $spread} {
      dict set spreads $port $spread
    }
    if {![dict exists $latest $port] || [dict get $latest $port] < $late} {
      dict set latest $port $late
    }
    if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
      dict lappend clocks $port $clock
    }
    switch $command,$side {
      set_input_delay,max { set delay [expr {$delay + $late}] }
      set_input_delay,min { set delay [expr {$delay + $early}] }
      set_output_delay,max { set delay [expr {$delay - $late}] }
      set_output_delay,min { set delay [expr {$delay - $early}] }
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $delay $clock $side $ports]
  }
  # library names change with the views, so a library cell is named in any library
  regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $line {[get_lib_cells {*/\1}]} line
  lappend resolved $line
}
foreach pattern {-reference_pin {^\s*source\s} _arrival /opt/signoff} {
  if {[lsearch -regexp $resolved $pattern] >= 0} {
    error "the written constraints still match $pattern"
  }
}

set channel [open $::env(VIEW_OUT) w]
puts $channel "# $mode mode at $corner, port delays in time from the clock's edge at its port"
dict for {pin arrival} $references {
  puts $channel [format "# clock arrival at %s: %.1f early, %.1f late" $pin {*}$arrival]
}
puts $channel [join $resolved \n]
close $channel

# Slacks at the ports and endpoints under the constraints as read, for the
# read-back, with each port's spread of early and late arrival at its reference
# registers. A port timed against both clocks is bounded against the other one
# by set_max_delay -ignore_clock_latency, which leaves the reference arrival
# out, while the written delay holds it: there its slack may move either way
# by the latest arrival.
set stem $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_OUT)]]
set channel [open $stem.slacks w]
dict for {port slacks} [port_slacks] {
  set spread [expr {[dict exists $spreads $port] ? [dict get $spreads $port] : 0}]
  set shift [expr {[dict exists $clocks $port] && [llength [dict get $clocks $port]] > 1 ? [dict get $latest $port] : 0}]
  puts $channel [join [list $port {*}$slacks $spread $shift] \t]
}
close $channel
set channel [open $stem.ends w]
dict for {end slack} [endpoint_slacks] {
  puts $channel [join [list {*}$end $slack] \t]
}
close $channel
