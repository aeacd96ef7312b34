source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every DFFHQN becomes the scan flop of the same drive and flavour; both have only QN, so polarity is kept
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}

utl::report "scan flops swapped in: $swapped"
utl::report "registers left out of scan: [llength $left]"
foreach entry $left {
  utl::report "  $entry"
}

write_db $::env(RESULTS_DIR)/2_2_scan_swap.odb
