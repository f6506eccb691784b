# ECO ROUTING
# Only the touched nets lose their wires, and the detailed router routes them
# from the new global routes while every other wire stays. This needs the
# global router's routes to match the routed database's guides before any
# change, so the session reads parasitics from a file and never extracts
# ahead of the routing (see eco_touch.tcl).
#
# The router can stop with DRT-1231 when a pin has no access point, on a
# register beside new cells (runs r09, r10 and r11), even in a late pass.
# The pin is read from the router's own messages. Its cell and the changed
# cells within reach move apart by legalisation with a site of padding, the
# nets on every cell that moved get new global routes, and every net is then
# routed again from its guides. In run r11's trial a second route of only the
# touched nets, started from what the stopped one had left, stood at 563
# markers from its fifth pass on, where the first had reached 459 after two.

proc route_touched {touched drc_report changed_proc} {
  set block [ord::get_db_block]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    if {$message ne "DRT-1231" || $attempt >= 3} {
      error "detailed route failed: $message"
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] > 0} {
      set pin [lindex $pins end]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        utl::report "eco route: no access point on $pin, its cell and the changed cells beside it move apart"
        move_apart $inst $changed_proc
      }
    }
    utl::report "eco route: every net routed again from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

proc move_apart {inst changed_proc} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(3.0 * $dbu)}]
  set box [$inst getBBox]
  set free [list $inst]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock] || [$other getPlacementStatus] ne "PLACED"} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
        || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
      continue
    }
    if {[$changed_proc $other]} {
      lappend free $other
    }
  }
  set before {}
  set locked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED"} {
      if {[lsearch -exact $free $other] < 0} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      } else {
        dict set before [$other getName] [$other getLocation]
      }
    }
  }
  global_route -start_incremental -allow_congestion
  dpl::set_padding_inst $inst 1 1
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  set moved 0
  foreach other $free {
    if {![dict exists $before [$other getName]]} {
      continue
    }
    if {[dict get $before [$other getName]] ne [$other getLocation] || $other eq $inst} {
      incr moved
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_connect
  utl::report "eco route: [llength $free] cells free to move, $moved moved or kept their nets unrouted"
}
