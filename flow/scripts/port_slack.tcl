source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT GROUPS
# As the constraints group them. Worst slack of the paths from each input
# group or to each output group, one corner a session.
set groups {
  "slice inputs"  from {ev_valid* ev_data* cr_ready}
  "slice outputs" to   {ev_ready* cr_valid cr_data*}
  "spine inputs"  from {rst_n pg_credit ep_flip ep_parity wk_start}
  "spine outputs" to   {pg_valid pg_page* pg_parity wk_busy wk_overflow ev_idle init_busy}
  "scan inputs"   from {scan_in*}
  "scan outputs"  to   {scan_out*}
}

proc worst {side direction ports} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set slack [get_property [lindex $paths 0] slack]
  foreach path [lrange $paths 1 end] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [format %.1f $slack]
}

set stream [open $::env(SLACK_REPORT) w]
foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    utl::error FLW 42 "port slack: no port matches $patterns"
  }
  puts $stream [format "%-4s %-14s %5d %9s %9s" $::env(CORNER) $name [llength $ports] \
    [worst max $direction $ports] [worst min $direction $ports]]
}
close $stream
