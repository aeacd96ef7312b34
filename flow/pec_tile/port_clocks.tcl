# Output port registers launch into budgets that count from the registers' mean clock arrival, so a
# port register clocked after the mean loses that time on a 100 ps budget. Where one is late, the
# clock gate above it, or the register itself where it has none, is hooked one buffer higher up the
# tree, until the register is clocked PORT_CLOCK_LEAD ps before the mean. A gate's other registers
# move with it; their paths have a whole cycle, and hold repair follows.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_driver {pin} {
  net_driver [$pin getNet]
}

proc clock_arrival_ps {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {[get_property $pin arrival_max_rise]}
}

proc gate_above {register} {
  set pin [$register findITerm CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [clock_driver $pin]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set pin [$cell findITerm A]
    if {$pin eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

set block [ord::get_db_block]
set lead $::env(PORT_CLOCK_LEAD)
set mean [mean_clock_arrival clk slow]
set gates {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$port getNet]]
  foreach hop {1 2 3 4} {
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [clock_driver $input]}]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set register [$driver getInst]
  set gate [gate_above $register]
  if {$gate eq "NULL"} {
    set gate $register
  }
  set clock_pin [$register findITerm CLK]
  if {![dict exists $gates [$gate getName]] || [clock_arrival_ps $clock_pin] > [clock_arrival_ps [dict get $gates [$gate getName]]]} {
    dict set gates [$gate getName] $clock_pin
  }
}

set hooked 0
dict for {name clock_pin} $gates {
  set gate [$block findInst $name]
  set gate_clock [$gate findITerm CLK]
  for {set level 0} {$level < 3} {incr level} {
    set late [expr {[clock_arrival_ps $clock_pin] - $mean}]
    set feeder [clock_driver $gate_clock]
    if {$late <= -$lead || $feeder eq "NULL"} {
      break
    }
    set buffer [$feeder getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set upper [[$buffer findITerm A] getNet]
    set saved [expr {[clock_arrival_ps $gate_clock] - [clock_arrival_ps [$buffer findITerm A]]}]
    if {$late - $saved < -2 * $lead} {
      break
    }
    set lower [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    utl::report [format "port clocks: %s from %s to %s, register %.1f ps after the mean, %.1f ps earlier" \
      $name [$lower getName] [$upper getName] $late $saved]
    incr hooked
    estimate_parasitics -placement
  }
}
utl::report [format "port clocks: %d hooks over %d gates or registers of output ports, mean %.1f ps" \
  $hooked [dict size $gates] $mean]
