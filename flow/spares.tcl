# each group sits at the centre of a named unit's registers, or at the register farthest from the
# groups so far. Inputs are tied by the group's own tie cell, outputs stay open, and every cell and
# tie net is dont_touch. The flip-flop's clock joins the tree, so it is released while the tree is
# built: the tree builder stops on a dont_touch sink.

# the group: name inside the group, cell
set ::spare_mix {
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  xor   XOR2x2_ASAP7_75t_L
  dff   DFFHQNx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  hold  TIELOx1_ASAP7_75t_L
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc spare_groups {count seeds {clocks {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # the registers, and those outside any fence, where a group may be centred
  set registers {}
  set free {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![spare_is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set xy [spare_center $inst]
    lappend registers [list [$inst getName] {*}$xy]
    if {[$inst getGroup] eq "NULL"} {
      lappend free $xy
    }
  }
  if {![llength $registers] || ![llength $free]} {
    utl::error FLW 901 "spares: no registers to place groups by"
  }

  proc nearest_free {x y free} {
    set best {}
    set best_d 1e30
    foreach xy $free {
      lassign $xy fx fy
      set d [expr {hypot($fx - $x, $fy - $y)}]
      if {$d < $best_d} {
        set best_d $d
        set best $xy
      }
    }
    return $best
  }

  # centres: one per seeded unit, then farthest-point
  set centers {}
  set units {}
  foreach {unit patterns} $seeds {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach r $registers {
      lassign $r name x y
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr n
          break
        }
      }
    }
    if {$n == 0} {
      utl::error FLW 902 "spares: unit $unit matches no register"
    }
    lappend centers [nearest_free [expr {$sx / $n}] [expr {$sy / $n}] $free]
    lappend units $unit
    utl::report "spares: unit $unit, $n registers"
  }
  if {[llength $centers] > $count} {
    utl::error FLW 903 "spares: more seeded units than groups"
  }
  set reach {}
  foreach r $registers {
    lassign $r name x y
    set d 1e30
    foreach c $centers {
      lassign $c cx cy
      set d [expr {min($d, hypot($cx - $x, $cy - $y))}]
    }
    lappend reach $d
  }
  while {[llength $centers] < $count} {
    set far -1
    set far_d -1
    set i 0
    foreach d $reach {
      if {$d > $far_d} {
        set far_d $d
        set far $i
      }
      incr i
    }
    lassign [lindex $registers $far] name x y
    set c [nearest_free $x $y $free]
    lappend centers $c
    lappend units "far"
    lassign $c cx cy
    set i 0
    foreach r $registers {
      lassign $r name x y
      lset reach $i [expr {min([lindex $reach $i], hypot($cx - $x, $cy - $y))}]
      incr i
    }
  }
  set worst 0
  foreach d $reach {
    set worst [expr {max($worst, $d)}]
  }
  utl::report [format "spares: %d groups, worst register distance at placement %.1f um" \
    [llength $centers] [expr {double($worst) / $dbu}]]

  # the cells of a group stand in two rows around its centre, which the legalizer then takes
  set row_height [expr {round(0.27 * $dbu)}]
  set area 0
  set g 0
  foreach c $centers unit $units {
    lassign $c cx cy
    set tag [format g%02d $g]
    set tie [odb::dbNet_create $block spare_${tag}_tie]
    set insts {}
    set width 0
    foreach {kind cell} $::spare_mix {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        utl::error FLW 904 "spares: no cell $cell"
      }
      set inst [odb::dbInst_create $block $master spare_${tag}_$kind]
      lappend insts $inst
      set width [expr {$width + [$master getWidth]}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set half [expr {$width / 2}]
    set x [expr {$cx - $half / 2}]
    set y [expr {$cy - $row_height}]
    set run 0
    foreach inst $insts {
      set master [$inst getMaster]
      if {$run + [$master getWidth] > $half + [$master getWidth] / 2 && $y < $cy} {
        set x [expr {$cx - $half / 2}]
        set y $cy
        set run 0
      }
      $inst setLocation [expr {$x + $run}] $y
      $inst setPlacementStatus PLACED
      set run [expr {$run + [$master getWidth]}]
    }
    foreach inst $insts {
      set kind [string range [$inst getName] [string length spare_${tag}_] end]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
          set clock clk
          if {[dict exists $clocks $unit]} {
            set clock [dict get $clocks $unit]
          }
          set net [[$block findBTerm $clock] getNet]
          $iterm connect $net
        } else {
          $iterm connect $tie
        }
      }
      if {$kind eq "hold"} {
        [$inst findITerm L] connect $tie
      }
      $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    incr g
  }
  global_connect
  utl::report [format "spares: %d cells, %.2f um2" [expr {$g * [llength $::spare_mix] / 2}] \
    [expr {$area / $dbu / $dbu}]]
}

# around the tree builder
proc spare_flops_hold {hold} {
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_dff [$inst getName]]} {
      $inst setDoNotTouch $hold
      incr n
    }
  }
  utl::report "spares: $n flip-flops [expr {$hold ? {held} : {released}}]"
}
