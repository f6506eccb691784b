# Latest rising clock arrival at SS at every flop and memory clock pin of a
# partition database, with placement (PARASITICS=placement), global-route
# (global_routing) or extracted (spef, SPEF=file) parasitics. Run in a stage's
# environment with DB set: make clock-arrivals-dlt_tracker DB=... PARASITICS=...
source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef {
    foreach corner {SS FF} {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  default { error "clock_arrivals: unknown parasitics $::env(PARASITICS)" }
}

# ARRIVALS
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [get_cells -of $pin] ref_name]
  if {![string match SDF* $ref] && ![string match DFF* $ref]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "clock_arrivals: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name [get_cells -of $pin]]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend arrivals [list [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [$inst getName]]
  }
}
if {[llength $arrivals] == 0} {
  error "clock_arrivals: no clock pins"
}

# REPORT
set sorted [lsort -real -index 0 $arrivals]
set count [llength $sorted]
set sum 0.0
foreach entry $sorted {
  set sum [expr {$sum + [lindex $entry 0]}]
}
puts [format "clock pins %d, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps" \
  $count [expr {$sum / $count}] [lindex $sorted 0 0] [lindex $sorted 0 1] \
  [lindex $sorted end 0] [lindex $sorted end 1] [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
foreach share {0.01 0.05 0.5 0.95 0.99} {
  puts [format "  %2.0f%% of the pins by %.1f ps" [expr {100 * $share}] [lindex $sorted [expr {int($share * $count)}] 0]]
}
foreach entry [lrange $sorted end-9 end] {
  puts [format "  late: %.1f ps %s" {*}$entry]
}
