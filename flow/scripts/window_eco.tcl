source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# SETUP AGAINST HOLD ON THE ROUTED DATABASE
# The touch-up balances setup at SS against hold at FF on the estimated
# wires of the nets that it changes, and routing them moves the balance: in
# run r27 the spine inputs pg_credit, ep_parity and ep_flip ended 0.3 to
# 2.2 ps short of setup with 4.6 to 9.2 ps of hold left. Here each endpoint
# short of ECO_WINDOW_SETUP (ps) gives the buffers that drive it alone the
# masters that leave the larger of (setup - ECO_WINDOW_SETUP) and
# (hold - ECO_WINDOW_HOLD), on the extracted parasitics of the touch-up's
# routing. The targets leave room for sign-off, which read these inputs'
# setup 1.3 ps worse and hold 0.1 ps better than this session.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(BUILD_DIR)/5_5_eco_extracted.spef
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_constraints_again
}

proc read_constraints_again {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_propagated_clock [all_clocks]
}

proc slack_report {label} {
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  set setup [worst_slack -max]
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set hold [worst_slack -min]
  utl::report [format "eco window %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew violations" \
    $label $setup $hold [sta::max_slew_violation_count]]
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc unchanged {inst} {
  global cells
  set name [$inst getName]
  return [expr {[info exists cells($name)]
    && $cells($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

proc changed {inst} {
  return [expr {![unchanged $inst]}]
}

proc balance_window {candidates setup_target hold_target} {
  set changed 0
  foreach end [get_pins -hierarchical */D] {
    set setup [get_property $end slack_max]
    set hold [get_property $end slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup >= $setup_target} {
      continue
    }
    set name [get_full_name $end]
    set buffers [hold_buffer_chain $end]
    set score [expr {min($setup - $setup_target, $hold - $hold_target)}]
    foreach buffer $buffers {
      set original [get_property [get_cells $buffer] ref_name]
      set best $original
      foreach master $candidates {
        if {$master eq $original} {
          continue
        }
        replace_cell $buffer $master
        set trial [expr {min([get_property $end slack_max] - $setup_target,
                             [get_property $end slack_min] - $hold_target)}]
        if {$trial > $score + 0.05} {
          set score $trial
          set best $master
        }
      }
      replace_cell $buffer $best
      if {$best ne $original} {
        incr changed
      }
    }
    utl::report [format "eco window: %s from setup %.2f, hold %.2f to setup %.2f, hold %.2f ps over %d buffers" \
      $name $setup $hold [get_property $end slack_max] [get_property $end slack_min] [llength $buffers]]
  }
  return $changed
}

# CLOCK LEAVES OF NARROW WINDOWS
# Where setup and hold at a register's D pin together fall short of both
# targets, no choice of its buffers' masters meets them. With
# ECO_WINDOW_LEAF_REACH (um) set, such a register moves to the leaf within
# that reach, behind the same clock gate, whose registers arrive closest to
# the port registers' mean at SS and at FF, if that leaf is at least 2 ps
# closer to it than its own (the measure of port_registers.tcl). In run r34
# the registers of wk_start and rst_n hung on a channel copy of a leaf
# buffer that a long wire from its parent feeds, 18.7 ps after the mean at
# SS and 17.3 ps at FF, and their windows were 3.4 and 3.0 ps short.
proc narrow_windows {setup_target hold_target} {
  set registers {}
  foreach end [get_pins -hierarchical */D] {
    set setup [get_property $end slack_max]
    set hold [get_property $end slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      continue
    }
    if {$setup < $setup_target && $setup + $hold < $setup_target + $hold_target} {
      lappend registers [get_full_name [get_cells -of_objects $end]]
    }
  }
  return $registers
}

proc move_to_mean_leaf {registers reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set sum 0.0
  set sum_early 0.0
  set count 0
  foreach name [port_register_cells] {
    set pin [get_pins $name/CLK]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set sum_early [expr {$sum_early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set mean_early [expr {$sum_early / $count}]

  set moved 0
  foreach name $registers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set clock_pin [$inst findITerm CLK]
    set own [$clock_pin getNet]
    set gate [port_register_gate $own]
    set pin [get_pins $name/CLK]
    set distance [expr {max(abs([get_property $pin arrival_max_rise] - $mean),
                            abs([get_property $pin arrival_min_rise] - $mean_early))}]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {$distance - 2.0}]
    foreach net [$block getNets] {
      if {$net eq $own || [$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
      }
      set driver ""
      set total 0.0
      set total_early 0.0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          set sink_pin [get_pins [[$iterm getInst] getName]/CLK]
          set total [expr {$total + [get_property $sink_pin arrival_max_rise]}]
          set total_early [expr {$total_early + [get_property $sink_pin arrival_min_rise]}]
          incr sinks
        }
      }
      if {$driver eq "" || $sinks == 0 || ![string match BUF* [[$driver getMaster] getName]]
          || [port_register_gate $net] ne $gate} {
        continue
      }
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
      }
      set error [expr {max(abs($total / $sinks - $mean), abs($total_early / $sinks - $mean_early))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::report [format "eco window: %s %.1f ps from the mean, no leaf within reach is closer" $name $distance]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    utl::report [format "eco window: %s from %s (%.1f ps from the mean) to %s (%.1f ps)" \
      $name [$own getName] $distance [$best getName] $best_error]
  }
  return $moved
}

if {![info exists ::env(ECO_WINDOW_CELLS)]} {
  utl::report "eco window: no ECO_WINDOW_CELLS for this level, the database is unchanged"
  write_db $::env(BUILD_DIR)/5_5_eco.odb
} else {
  source $::env(SCRIPTS_DIR)/eco_route.tcl
  source $::env(SCRIPTS_DIR)/hold_swap.tcl
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_4_eco_extracted.spef
  }
  read_constraints_again
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental -allow_congestion
  slack_report "before"

  # SNAPSHOT
  array set cells {}
  foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  array set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins([$net getName]) [net_pins $net]
    }
  }

  # LEAVES
  if {[info exists ::env(ECO_WINDOW_LEAF_REACH)]} {
    source $::env(SCRIPTS_DIR)/port_registers.tcl
    set narrow [narrow_windows $::env(ECO_WINDOW_SETUP) $::env(ECO_WINDOW_HOLD)]
    # A moved clock pin has no wire until the routing below, so the swaps
    # see it at its new leaf's extracted net without its own branch.
    if {[move_to_mean_leaf $narrow $::env(ECO_WINDOW_LEAF_REACH)] > 0} {
      slack_report "after the leaf moves"
    }
  }

  # SWAPS
  set swapped [balance_window $::env(ECO_WINDOW_CELLS) $::env(ECO_WINDOW_SETUP) $::env(ECO_WINDOW_HOLD)]
  utl::report "eco window: $swapped buffers given another master"

  # LEGALISATION
  # Only the resized buffers may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # ROUTING OF THE TOUCHED NETS
  set touched {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  utl::report "eco window: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  if {[dict size $touched] > 0} {
    set attempts [route_touched $touched $::env(BUILD_DIR)/5_5_eco_drc.rpt changed]
    utl::report "eco window: routed in $attempts attempts"
  }
  check_antennas -report_file $::env(BUILD_DIR)/5_5_eco_antenna.rpt
  write_db $::env(BUILD_DIR)/5_5_eco.odb

  if {[dict size $touched] > 0} {
    extract
  }
  slack_report "after"
}
