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
