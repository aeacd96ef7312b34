# each group sits near the centre of a named unit's registers, or near the register farthest from
# the groups so far, in the emptiest room at hand. Inputs are tied by the group's own tie cell, outputs stay open, and every cell and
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

# the emptiest bin near a point, where 10 um of distance weighs as much as 30% more fill, searched
# within 8 um and wider where a fence or a macro leaves no room; the chosen bin takes a group's area
proc spare_room {x y dbu {take 1}} {
  lassign $::spare_room bin x0 y0 nx ny full
  set ci [expr {round(($x - $x0) / double($bin))}]
  set cj [expr {round(($y - $y0) / double($bin))}]
  for {set radius 8} {$radius <= 32} {incr radius 4} {
    set reach [expr {$radius * $dbu / $bin + 1}]
    set best -1
    set best_score $full
    for {set j [expr {max(0, $cj - $reach)}]} {$j <= min($ny - 1, $cj + $reach)} {incr j} {
      for {set i [expr {max(0, $ci - $reach)}]} {$i <= min($nx - 1, $ci + $reach)} {incr i} {
        set k [expr {$j * $nx + $i}]
        set used [lindex $::spare_fill $k]
        if {$used >= $full} {
          continue
        }
        set bx [expr {$x0 + ($i + 0.5) * $bin}]
        set by [expr {$y0 + ($j + 0.5) * $bin}]
        set distance [expr {hypot($bx - $x, $by - $y) / $dbu}]
        if {$distance > $radius} {
          continue
        }
        set score [expr {$used / double($bin) / $bin + 0.03 * $distance}]
        if {$score < $best_score} {
          set best_score $score
          set best $k
          set best_xy [list [expr {round($bx)}] [expr {round($by)}]]
        }
      }
    }
    if {$best >= 0} {
      if {$take} {
        lset ::spare_fill $best [expr {[lindex $::spare_fill $best] + 1.312 * $dbu * $dbu}]
      }
      lappend best_xy $best
      return $best_xy
    }
  }
  utl::error FLW 905 "spares: no room within 32 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# a group's room back to its bin, when the group moves
proc spare_release {center dbu} {
  set k [lindex $center 2]
  lset ::spare_fill $k [expr {[lindex $::spare_fill $k] - 1.312 * $dbu * $dbu}]
}

# each register's nearest and second nearest group: {distance group distance}
proc spare_nearest {centers registers} {
  set nearest {}
  foreach r $registers {
    lassign $r name x y
    set d1 1e30
    set g1 -1
    set d2 1e30
    set g 0
    foreach c $centers {
      lassign $c cx cy
      set e [expr {hypot($cx - $x, $cy - $y)}]
      if {$e < $d1} {
        set d2 $d1
        set d1 $e
        set g1 $g
      } elseif {$e < $d2} {
        set d2 $e
      }
      incr g
    }
    lappend nearest [list $d1 $g1 $d2]
  }
  return $nearest
}

proc spare_groups {count seeds {refine 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # the registers that the groups follow
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![spare_is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend registers [list [$inst getName] {*}[spare_center $inst]]
  }
  if {![llength $registers]} {
    utl::error FLW 901 "spares: no registers to place groups by"
  }

  # room in bins of six rows square: cell area placed in each, and none off the rows, under macros
  # and blockages, so that a group goes where legalizing it moves no other cell
  set bin [expr {round(1.62 * $dbu)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set nx [expr {([$core xMax] - $x0) / $bin + 1}]
  set ny [expr {([$core yMax] - $y0) / $bin + 1}]
  set full 1e30
  set fill [lrepeat [expr {$nx * $ny}] $full]
  proc spare_bins {box} {
    lassign $::spare_room bin x0 y0 nx ny
    set bins {}
    set j0 [expr {max(0, int(ceil(([$box yMin] - $y0) / double($bin) - 0.5)))}]
    set j1 [expr {min($ny - 1, int(floor(([$box yMax] - $y0) / double($bin) - 0.5)))}]
    set i0 [expr {max(0, int(ceil(([$box xMin] - $x0) / double($bin) - 0.5)))}]
    set i1 [expr {min($nx - 1, int(floor(([$box xMax] - $x0) / double($bin) - 0.5)))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} {
        lappend bins [expr {$j * $nx + $i}]
      }
    }
    return $bins
  }
  set ::spare_room [list $bin $x0 $y0 $nx $ny $full]
  foreach row [$block getRows] {
    foreach k [spare_bins [$row getBBox]] {
      lset fill $k 0.0
    }
  }
  set closed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend closed [$inst getBBox]
    } elseif {[$inst isPlaced]} {
      lassign [spare_center $inst] x y
      set k [expr {(($y - $y0) / $bin) * $nx + ($x - $x0) / $bin}]
      if {$k >= 0 && $k < [llength $fill] && [lindex $fill $k] < $full} {
        set master [$inst getMaster]
        lset fill $k [expr {[lindex $fill $k] + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    lappend closed [$blockage getBBox]
  }
  foreach box $closed {
    foreach k [spare_bins $box] {
      lset fill $k $full
    }
  }
  # a fence keeps its room: a group placed there joins the fence's region, so that legalizing keeps
  # it inside, since a fenced unit's registers may lie farther from any room outside than allowed
  set ::spare_fenced [dict create]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach k [spare_bins $box] {
        if {[lindex $fill $k] < $full} {
          dict set ::spare_fenced $k $region
        }
      }
    }
  }
  set ::spare_room [list $bin $x0 $y0 $nx $ny $full]
  set ::spare_fill $fill
  set open 0
  foreach used $fill {
    if {$used < $full} {
      incr open
    }
  }
  utl::report "spares: $open of [llength $fill] bins of [expr {double($bin) / $dbu}] um have room"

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
    lappend centers [spare_room [expr {$sx / $n}] [expr {$sy / $n}] $dbu]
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
    set c [spare_room $x $y $dbu]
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

  # Refinement of the groups found farthest-point (the seeded ones stay on their units): in each
  # round the rooms at and up to 8 um around the worst placed register are tried in place of each
  # such group in turn, and the move that lowers the worst distance most is taken. Farthest-point alone only
  # bounds the worst distance at twice the best; the rounds end when no move lowers it.
  if {$refine > 0} {
    set seeded [expr {[llength $seeds] / 2}]
    set round 0
    while {$round < $refine} {
      set nearest [spare_nearest $centers $registers]
      set worst 0.0
      set i 0
      foreach n $nearest {
        if {[lindex $n 0] > $worst} {
          set worst [lindex $n 0]
          set far $i
        }
        incr i
      }
      lassign [lindex $registers $far] name wx wy
      # rooms near the worst register and around it, up to 8 um away
      set rooms [dict create]
      foreach radius {0 4 8} {
        foreach angle {0 1 2 3 4 5 6 7} {
          if {$radius == 0 && $angle > 0} {
            continue
          }
          set tx [expr {$wx + $radius * $dbu * cos($angle * 0.785398)}]
          set ty [expr {$wy + $radius * $dbu * sin($angle * 0.785398)}]
          set room [spare_room $tx $ty $dbu 0]
          dict set rooms [lindex $room 2] [list $tx $ty {*}[lrange $room 0 1]]
        }
      }
      set best_worst $worst
      set best_group -1
      dict for {k room} $rooms {
        lassign $room tx ty rx ry
        for {set g $seeded} {$g < [llength $centers]} {incr g} {
          set trial 0.0
          foreach n $nearest r $registers {
            lassign $n d1 g1 d2
            lassign $r name x y
            set d [expr {min($g1 == $g ? $d2 : $d1, hypot($rx - $x, $ry - $y))}]
            if {$d > $trial} {
              set trial $d
              if {$trial >= $best_worst} {
                break
              }
            }
          }
          if {$trial < $best_worst} {
            set best_worst $trial
            set best_group $g
            set best_target [list $tx $ty $rx $ry]
          }
        }
      }
      if {$best_group < 0} {
        break
      }
      incr round
      spare_release [lindex $centers $best_group] $dbu
      lassign $best_target tx ty rx ry
      lset centers $best_group [spare_room $tx $ty $dbu]
      utl::report [format "spares: round %d moves group %d to (%.1f, %.1f): worst register distance %.1f um" \
        $round $best_group [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] [expr {double($best_worst) / $dbu}]]
    }
    set worst 0.0
    foreach n [spare_nearest $centers $registers] {
      set worst [expr {max($worst, [lindex $n 0])}]
    }
    utl::report [format "spares: after %d moves, worst register distance at placement %.1f um" \
      $round [expr {double($worst) / $dbu}]]
  }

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
        $iterm connect $tie
      }
      if {$kind eq "hold"} {
        [$inst findITerm L] connect $tie
      }
      $inst setDoNotTouch 1
    }
    if {[dict exists $::spare_fenced [lindex $c 2]]} {
      set region [dict get $::spare_fenced [lindex $c 2]]
      foreach inst $insts {
        $region addInst $inst
      }
      utl::report "spares: group $tag in fence [$region getName]"
    }
    $tie setDoNotTouch 1
    incr g
  }
  global_connect
  utl::report [format "spares: %d cells, %.2f um2" [expr {$g * [llength $::spare_mix] / 2}] \
    [expr {$area / $dbu / $dbu}]]
}
