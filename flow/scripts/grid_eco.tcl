# GRID ECO
# Two repairs of the power grid's reach into the rows, made on the routed
# database so that placement and clock tree stay as they are.
#
# Via stacks: pdngen gives each crossing of a followpin rail on M2 with a
# strap of its net on M5 a stack (M2 to M3 to M4 to M5), except where it
# judges the crossing to lie in a memory's grid halo. A rail that runs on the
# line where that halo ends loses its stacks: on the partition, the VSS rail
# along the foot of the north memory row had one stack between x = 50 and
# 72 um, and the cells on it took the worst VSS drop of the own IR check.
# add_missing_stacks gives every crossing outside a memory a copy of the
# net's own stack, and returns the boxes that the copies cover.
#
# Memory clock buffers: each stands beside its memory's clock pin, where the
# rails begin at the memory's edge and the first stack can be a strap pitch
# away. A buffer that toggles every cycle there took the worst VDD drop.
# move_memory_clock_buffers moves each one whose rails have no stack within
# reach to the nearest free place, in its row or one nearby, whose rails
# both have one within the target distance.

proc grid_box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc grid_via_name {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [$via getName]
}

# Rails (M2 followpins) and stack positions of a supply net, keyed by the
# rail's centre line.
proc grid_rails {net rails_name stacks_name} {
  upvar $rails_name rails $stacks_name stacks
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[string match VIA23* [grid_via_name $box]]} {
          lassign [grid_box_center $box] x y
          lappend stacks($y) $x
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lassign [grid_box_center $box] x y
        lappend rails($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc grid_memories {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc add_missing_stacks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set memories [grid_memories $block]
  set covered {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 40 "grid eco: no supply net $name"
    }
    set rails {}
    set straps {}
    array unset stack_at
    array set stack_at {}
    set stack_boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend stack_boxes [list $swire $box]
          if {[string match VIA23* [grid_via_name $box]]} {
            set stack_at([join [grid_box_center $box] ,]) 1
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M2"} {
            lappend rails $box
          } elseif {$layer eq "M5" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
            lappend straps [list $swire $box]
          } elseif {$layer eq "M3"} {
            lappend stack_boxes [list $swire $box]
          }
        }
      }
    }
    # The pattern: every shape of one existing stack, relative to its
    # crossing's centre.
    set pattern {}
    set pattern_swire ""
    foreach entry $straps {
      lassign $entry swire strap
      set cx [lindex [grid_box_center $strap] 0]
      foreach rail $rails {
        set cy [lindex [grid_box_center $rail] 1]
        if {![info exists stack_at($cx,$cy)]} {
          continue
        }
        foreach shape $stack_boxes {
          lassign $shape owner box
          lassign [grid_box_center $box] x y
          if {$x == $cx && abs($y - $cy) < 0.1 * $dbu && $owner eq $swire} {
            if {[$box isVia]} {
              set via [$box getTechVia]
              set kind tech
              if {$via eq "NULL"} {
                set via [$box getBlockVia]
                set kind block
              }
              set origin [$box getViaXY]
              lappend pattern [list via $kind $via [expr {[lindex $origin 0] - $cx}] \
                [expr {[lindex $origin 1] - $cy}] [$box getWireShapeType]]
            } else {
              lappend pattern [list wire [$box getTechLayer] [expr {[$box xMin] - $cx}] \
                [expr {[$box yMin] - $cy}] [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}] \
                [$box getWireShapeType]]
            }
          }
        }
        set pattern_swire $swire
        break
      }
      if {$pattern ne ""} {
        break
      }
    }
    set kinds [lsort -unique [lmap item $pattern {lindex $item 0}]]
    if {[llength $pattern] < 4 || $kinds ne {via wire}} {
      utl::error FLW 41 "grid eco: no complete via stack of $name to copy ([llength $pattern] shapes)"
    }
    set added 0
    foreach entry $straps {
      lassign $entry swire strap
      set cx [lindex [grid_box_center $strap] 0]
      foreach rail $rails {
        set cy [lindex [grid_box_center $rail] 1]
        if {$cx < [$rail xMin] || $cx > [$rail xMax] || $cy < [$strap yMin] || $cy > [$strap yMax]
            || [info exists stack_at($cx,$cy)]} {
          continue
        }
        set inside 0
        foreach memory $memories {
          lassign $memory x0 y0 x1 y1
          if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            set inside 1
          }
        }
        if {$inside} {
          continue
        }
        set x0 $cx
        set y0 $cy
        set x1 $cx
        set y1 $cy
        foreach item $pattern {
          if {[lindex $item 0] eq "via"} {
            lassign $item - kind via dx dy type
            set box [odb::dbSBox_create $pattern_swire $via [expr {$cx + $dx}] [expr {$cy + $dy}] $type]
          } else {
            lassign $item - layer dx0 dy0 dx1 dy1 type
            set box [odb::dbSBox_create $pattern_swire $layer [expr {$cx + $dx0}] [expr {$cy + $dy0}] \
              [expr {$cx + $dx1}] [expr {$cy + $dy1}] $type]
          }
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
        set stack_at($cx,$cy) 1
        lappend covered [list $x0 $y0 $x1 $y1]
        incr added
        utl::report [format "grid eco: %s stack added at (%.3f, %.3f)" $name \
          [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
      }
    }
    utl::report "grid eco: $added via stacks of $name added, copied from one of [array size stack_at] with [llength $pattern] shapes"
  }
  return $covered
}

# Signal nets whose global routes on M2 to M5 come within the margin of a
# box: their wires may cross the new stacks, so they are routed again.
proc nets_near_boxes {boxes margin} {
  set block [ord::get_db_block]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set nets {}
  if {[llength $boxes] == 0} {
    return $nets
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[lsearch -exact {M2 M3 M4 M5} [[$guide getLayer] getName]] < 0} {
        continue
      }
      set g [$guide getBox]
      set hit 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$g xMax] >= $x0 - $margin && [$g xMin] <= $x1 + $margin
            && [$g yMax] >= $y0 - $margin && [$g yMin] <= $y1 + $margin} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

# Distance along a rail from x to the nearest stack on the same rail
# segment; -1 where no rail of the net runs on that line there.
proc grid_rail_distance {rails_name stacks_name y x} {
  upvar $rails_name rails $stacks_name stacks
  if {![info exists rails($y)]} {
    return -1
  }
  foreach segment $rails($y) {
    lassign $segment a b
    if {$x < $a || $x > $b} {
      continue
    }
    set best 1e12
    if {[info exists stacks($y)]} {
      foreach s $stacks($y) {
        if {$s >= $a && $s <= $b} {
          set best [expr {min($best, abs($s - $x))}]
        }
      }
    }
    return $best
  }
  return -1
}

# The larger of the distances on the cell's two rail lines, at x; a line
# with no rail there counts as out of reach.
proc grid_worst_distance {y0 y1 x} {
  set worst -1
  foreach y [list $y0 $y1] {
    set line -1
    foreach name {VDD VSS} {
      upvar #0 ::grid_rails_$name rails ::grid_stacks_$name stacks
      set line [expr {max($line, [grid_rail_distance rails stacks $y $x])}]
    }
    if {$line < 0} {
      set line 1e12
    }
    set worst [expr {max($worst, $line)}]
  }
  return $worst
}

proc move_memory_clock_buffers {reach target window rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set target [expr {round($target * $dbu)}]
  set window [expr {round($window * $dbu)}]
  foreach name {VDD VSS} {
    array unset ::grid_rails_$name
    array unset ::grid_stacks_$name
    array set ::grid_rails_$name {}
    array set ::grid_stacks_$name {}
    grid_rails [$block findNet $name] ::grid_rails_$name ::grid_stacks_$name
  }
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set drives_memory 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[[[$sink getInst] getMaster] isBlock] && [$sink isInputSignal]
              && [[$sink getNet] getSigType] eq "CLOCK"} {
            set drives_memory 1
          }
        }
      }
    }
    if {!$drives_memory} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x0 [$box xMin]
    set before [grid_worst_distance [$box yMin] [$box yMax] [expr {$x0 + $width / 2}]]
    if {$before <= $reach} {
      continue
    }
    # The nearest free place in its own or a nearby row, with a free site on
    # each side, whose rails both have a stack within the target distance.
    set best ""
    set best_cost ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dy [expr {abs([$row_box yMin] - [$box yMin])}]
      if {$dy > $rows * ([$row_box yMax] - [$row_box yMin])} {
        continue
      }
      set taken {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMax] > [$row_box yMin] && [$other_box yMin] < [$row_box yMax]
            && [$other_box xMax] > $x0 - $window - $step && [$other_box xMin] < $x0 + $width + $window + $step
            && [[$other getMaster] getType] ne "CORE_SPACER"} {
          lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
      }
      for {set d 0} {$d <= $window} {incr d $step} {
        if {$best_cost ne "" && $d + $dy >= $best_cost} {
          break
        }
        foreach x [list [expr {$x0 + $d}] [expr {$x0 - $d}]] {
          if {$x - $step < [$row_box xMin] || $x + $width + $step > [$row_box xMax]} {
            continue
          }
          set clear 1
          foreach span $taken {
            lassign $span a b
            if {$x + $width + $step > $a && $x - $step < $b} {
              set clear 0
              break
            }
          }
          if {$clear && [grid_worst_distance [$row_box yMin] [$row_box yMax] [expr {$x + $width / 2}]] <= $target} {
            set best [list $x [$row_box yMin] [$row getOrient]]
            set best_cost [expr {$d + $dy}]
            break
          }
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 42 [format "grid eco: %s has no place within %.2f um whose rails have a stack within %.2f um" \
        [$inst getName] [expr {$window / double($dbu)}] [expr {$target / double($dbu)}]]
      continue
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
    utl::report [format "grid eco: %s moved by (%.3f, %.3f) um (nearest stack %.2f um before)" \
      [$inst getName] [expr {($x - $x0) / double($dbu)}] [expr {($y - [$box yMin]) / double($dbu)}] \
      [expr {$before / double($dbu)}]]
  }
  return $moved
}
