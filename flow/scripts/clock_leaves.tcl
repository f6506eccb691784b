# CLOCK LEAF SPLITTING
# The tree builder clusters a gated branch's registers by count and gives a
# branch of 60 registers four leaves, wherever they stand. The ingress
# entries' registers are interleaved bit by bit with the other entries', so
# such a leaf spans up to 45 um; leaf nets are routed on M2 and M3 (the clock
# layer range binds only nets that clock no register), and in run r08 the far
# registers of those leaves had clock slews up to 154 ps at TT against 60 ps
# and arrived up to 112 ps apart at the port registers.
#
# split_clock_leaves cuts every leaf net whose registers span more than
# max_span (half-perimeter of their bounding box, um) in two at the median
# of its longer side, again until each part is within max_span. Each part
# after the first gets a buffer of the leaf driver's own cell, fed from the
# net that feeds that driver, at the centre of the part's registers; the
# driver moves to the centre of the part that it keeps. All leaves stay at
# the same depth. With feed "driver", every part gets a new buffer fed from
# the old leaf net instead, and the driver moves to the centre of all the
# registers: the split leaves are one buffer deeper, and the net above the
# driver keeps its loads. The new and moved cells are left PLACED for
# legalisation. Returns the list of nets whose pins changed.

proc clock_leaf_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clock_leaf_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# A register's side of the memories: how many memory keep-outs lie wholly
# west of it at its own height. Two registers of one leaf on different sides
# are joined round a memory column through the band between the rows: in run
# r11 a leaf of 20 um across a count memory took an 86 um route and arrived
# 95 ps late on global-route parasitics.
proc clock_leaf_memories {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc clock_leaf_side {iterm memories} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side 0
  foreach memory $memories {
    lassign $memory x0 y0 x1 y1
    if {$x1 <= $x && $y0 <= $y && $y <= $y1} {
      incr side
    }
  }
  return $side
}

proc clock_leaf_sides {iterms memories} {
  set sides {}
  foreach iterm $iterms {
    dict lappend sides [clock_leaf_side $iterm $memories] $iterm
  }
  return $sides
}

# Parts on one side of the memories and of at most max_span (dbu), by
# recursive median cuts.
proc clock_leaf_parts {iterms max_span {memories {}}} {
  set sides [clock_leaf_sides $iterms $memories]
  if {[dict size $sides] > 1} {
    set parts {}
    foreach side [lsort -integer [dict keys $sides]] {
      set parts [concat $parts [clock_leaf_parts [dict get $sides $side] $max_span $memories]]
    }
    return $parts
  }
  lassign [clock_leaf_span $iterms] dx dy
  if {$dx + $dy <= $max_span || [llength $iterms] < 4} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    if {$dx >= $dy} {
      set key [expr {[$box xMin] + [$box xMax]}]
    } else {
      set key [expr {[$box yMin] + [$box yMax]}]
    }
    lappend keyed [list $key [[$iterm getInst] getName] $iterm]
  }
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 2]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 2]
  }
  return [concat [clock_leaf_parts $low $max_span $memories] [clock_leaf_parts $high $max_span $memories]]
}

proc clock_leaf_place {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc split_clock_leaves {max_span_um {feed parent}} {
  set block [ord::get_db_block]
  set memories [clock_leaf_memories]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend sinks $iterm
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [[[$iterm getInst] getMaster] getName]]
          || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [clock_leaf_span $sinks] dx dy
    if {$dx + $dy > $max_span || [dict size [clock_leaf_sides $sinks $memories]] > 1} {
      lappend leaves [list [$net getName] $net $driver $sinks]
    }
  }
  set changed {}
  set added 0
  set index 0
  foreach leaf [lsort -index 0 $leaves] {
    lassign $leaf name net driver sinks
    set parts [clock_leaf_parts $sinks $max_span $memories]
    if {$feed eq "driver"} {
      set input $net
      clock_leaf_place $driver [clock_leaf_centre $sinks]
      set new_parts $parts
    } else {
      set input [[$driver findITerm A] getNet]
      clock_leaf_place $driver [clock_leaf_centre [lindex $parts 0]]
      set new_parts [lrange $parts 1 end]
    }
    lappend changed $net $input
    foreach part $new_parts {
      while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
      set part_net [odb::dbNet_create $block clknet_split_$index]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $part_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      clock_leaf_place $buffer [clock_leaf_centre $part]
      lappend changed $part_net
      incr added
      incr index
    }
  }
  utl::report [format "clock leaves: %d leaf nets spanned more than %.1f um or a memory column, %d buffers added (fed from the %s)" \
    [llength $leaves] $max_span_um $added $feed]
  return $changed
}

# centre_clock_leaves moves the buffer that drives each leaf net to the
# centre of its registers. The tree builder leaves some leaf drivers where
# its topology branches, up to 20 um from their registers (run r09), and the
# leaf wire, routed on M2 and M3, is then the slow part of the edge; the net
# above the driver is routed on the clock layers. Returns the number moved.
proc centre_clock_leaves {min_move_um} {
  set block [ord::get_db_block]
  set min_move [expr {round($min_move_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend sinks $iterm
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] || [string match *DFF* $master]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || $registers != [llength $sinks]} {
      continue
    }
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} {
      continue
    }
    lassign [clock_leaf_centre $sinks] cx cy
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$distance < $min_move} {
      continue
    }
    clock_leaf_place $driver [list $cx $cy]
    lappend moves [expr {$distance / double([$block getDbUnitsPerMicron])}]
    incr moved
  }
  if {$moved > 0} {
    utl::report [format "clock leaves: %d leaf drivers moved to their registers' centre, by up to %.1f um" \
      $moved [tcl::mathfunc::max {*}$moves]]
  } else {
    utl::report "clock leaves: no leaf driver stood $min_move_um um or more from its registers' centre"
  }
  return $moved
}
