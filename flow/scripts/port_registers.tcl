# PORT REGISTERS ON EXTRACTED WIRES
# The port budgets count from the mean clock arrival at the registers on
# port paths, and sign-off fails a port register clocked more than its limit
# from that mean. The tree stage moves such registers on estimated wires; on
# the routed top of run r10 two spine registers still stood up to 63 ps
# after the mean at SS. move_port_registers moves each port register that is
# more than tolerance (ps) from the mean to the leaf, behind the same clock
# gate and within reach (um) of it, whose registers arrive closest to the
# mean, if that is at least 2 ps closer. Returns the number moved.
# The distance is the larger of the late arrival's (SS) and the early
# arrival's (FF), each from its own mean, because a register behind a long
# leaf wire can stand near the mean at one corner and far from it at the
# other: wire delay does not scale with the corner as cell delay does.

proc port_register_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  return ""
}

proc port_register_cells {} {
  # Every port counts, scan ports too: sign-off counts a chain's first and
  # last registers as port registers. The scan enable and test mode, which
  # the functional mode holds low, reach every register and are left out.
  set ports_in {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ne $::env(SCAN_ENABLE) && $name ne "test_mode"} {
      lappend ports_in $port
    }
  }
  set ports_out [all_outputs]
  set names {}
  # Feed-through paths end at ports, which have no cell.
  foreach pin [concat [get_fanout -from $ports_in -endpoints_only -flat] \
      [get_fanin -to $ports_out -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name [get_cells -of $pin]]
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne "" && [string match SDF* [get_property [get_cells $name] ref_name]]} {
      lappend cells $name
    }
  }
  return $cells
}

proc move_port_registers {clock tolerance reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set registers {}
  set sum 0.0
  set sum_early 0.0
  foreach name [port_register_cells] {
    set pin [get_pins $name/CLK]
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend registers [list $name $late $early]
    set sum [expr {$sum + $late}]
    set sum_early [expr {$sum_early + $early}]
  }
  if {[llength $registers] == 0} {
    utl::report "port registers: none on clock $clock"
    return 0
  }
  set mean [expr {$sum / [llength $registers]}]
  set mean_early [expr {$sum_early / [llength $registers]}]

  # Leaves: clock nets driven by a buffer that clock registers, with the
  # mean arrival at their registers.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set total 0.0
    set total_early 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set clock_pin [get_pins [[$iterm getInst] getName]/CLK]
        set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
        set total_early [expr {$total_early + [get_property $clock_pin arrival_min_rise]}]
        incr count
      }
    }
    if {$driver eq "" || $count == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lappend leaves [list $net $driver [port_register_gate $net] [expr {$total / $count}] [expr {$total_early / $count}]]
  }

  set moved 0
  set over 0
  set worst 0.0
  foreach entry $registers {
    lassign $entry name late early
    set distance [expr {max(abs($late - $mean), abs($early - $mean_early))}]
    if {$distance > $worst} {
      set worst $distance
    }
    if {$distance <= $tolerance} {
      continue
    }
    incr over
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set clock_pin [$inst findITerm CLK]
    set own [$clock_pin getNet]
    set gate [port_register_gate $own]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {$distance - 2.0}]
    foreach leaf $leaves {
      lassign $leaf net driver leaf_gate leaf_late leaf_early
      if {$net eq $own || $leaf_gate ne $gate} {
        continue
      }
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
      }
      set error [expr {max(abs($leaf_late - $mean), abs($leaf_early - $mean_early))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  utl::report [format "port registers: %d of %d clocked more than %.1f ps from their mean %.1f ps at SS or %.1f ps at FF (worst %.1f ps), %d moved" \
    $over [llength $registers] $tolerance $mean $mean_early $worst $moved]
  return $moved
}
