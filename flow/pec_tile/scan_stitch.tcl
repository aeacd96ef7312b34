# chains by location after global placement: each chain owns a stripe of the core and runs up
# its west half and down its east half, so that both ends lie at the south edge by its scan pins
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

# the port that clocks a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr roots [clock_root [$inst findITerm CLK]]
}
if {[dict size $roots] != 1} {
  utl::error FLW 911 "scan stitch: flops on [dict size $roots] clock roots ([dict keys $roots]), one expected"
}

set ports [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in\[*}]]
if {$ports != $chains} {
  utl::error FLW 914 "scan stitch: the tile has $ports scan inputs, $chains chains are planned"
}

# the spare is a planning margin, so a shortfall is told and the stitch goes on
set count [llength $flops]
set capacity [expr {$chains * $max_length}]
if {$count > $capacity} {
  utl::error FLW 912 "scan stitch: $count flops do not fit $chains chains of $max_length"
}
if {$count * (1.0 + $::env(SCAN_SPARE)) > $capacity} {
  utl::warn FLW 913 [format "scan stitch: %d flops leave %.1f%% spare in %d chains of %d" \
    $count [expr {100.0 * ($capacity - $count) / $count}] $chains $max_length]
}

# a buffer at a scan port, placed at the pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {block master port input output} {
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block $master "port_[regsub -all {\W} [$port getName] _]"]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# stripes from west to east go to the chains in the order of their scan inputs along the edge
set by_pin {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend by_pin [list $chain [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set by_pin [lmap entry [lsort -integer -index 1 $by_pin] { lindex $entry 0 }]

set flops [lsort -integer -index 1 $flops]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set stripe 0} {$stripe < $chains} {incr stripe} {
  set chain [lindex $by_pin $stripe]
  set first [expr {$stripe * $count / $chains}]
  set last [expr {($stripe + 1) * $count / $chains - 1}]
  set middle [expr {($first + $last) / 2}]
  set up [lsort -integer -index 2 [lrange $flops $first $middle]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops [expr {$middle + 1}] $last]]
  set order [lmap flop [concat $up $down] { lindex $flop 0 }]

  # a synchronizer's first stage never ends a chain
  if {[info exists ::env(SCAN_NO_TAIL)] && [string match $::env(SCAN_NO_TAIL) [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer $block $buffer_master $port [$port getNet] $net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # the output port leaves its tie cell for a buffer after the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  port_buffer $block $buffer_master $port $net $port_net

  puts $report "chain $chain [llength $order] [lmap inst $order { $inst getName }]"
}
close $report
global_connect
utl::report "scan stitch: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
