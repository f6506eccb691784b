source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_CORNER_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TAPS
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match htree_tap_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 40 "tap report: no H-tree tap in the database"
}

# A tap feeds a partition's clock pin or the spine's own tree.
proc tap_load {name} {
  set loads {}
  set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend loads spine
      }
    }
  }
  return [join [lsort -unique $loads] ","]
}

# ARRIVALS
# Rising edge at each tap's output, one corner a session.
set stream [open $::env(TAP_REPORT) w]
set lates {}
set earlies {}
foreach name [lsort -dictionary $taps] {
  set pin [get_pins $name/Y]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    utl::error FLW 41 "tap report: no clock arrival at $name/Y"
  }
  lappend lates $late
  lappend earlies $early
  puts $stream [format "%-4s %-12s %-16s %9.1f %9.1f" $::env(CORNER) $name [tap_load $name] $late $early]
}
puts $stream [format "%-4s %-12s %-16s %9.1f %9.1f" $::env(CORNER) spread "" \
  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}] \
  [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]]
close $stream
