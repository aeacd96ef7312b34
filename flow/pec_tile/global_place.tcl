# every output is driven from a register, and the budget to the pin is as short as 100 ps while
# the register's other loads have a whole cycle, so the register and the cells behind it go to the
# pin, and the register takes the fastest scan flop
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_register [[ord::get_db] findMaster $::env(PORT_REGISTER_CELL)]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set moved 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver [driver_of [$port getNet]]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      $inst swapMaster $port_register
    }
    set master [$inst getMaster]
    set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    incr moved
    if {[$master isSequential]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [driver_of [$input getNet]]
  }
}
utl::report "port registers: $moved cells moved to their output pins"

set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/check_setup.tcl
source $scripts/spares.tcl
