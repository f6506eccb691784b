# CROSS-CORNER HOLD
# Hold is checked at FF and setup at SS, and a buffer's delay grows from FF
# to SS by a factor that depends on its threshold voltage, size and load:
# about 2.5 for the hold repair's small RVT buffer and 1.4 for a large LVT
# one, whose FF delay is close to its SS delay. Where a path has less room
# between its setup slack at SS and its hold slack at FF than the repair's
# buffer needs (RSZ-0064), its buffers are given, one at a time, the master
# from the candidates that leaves the larger of the two slacks' minimum, as
# long as that is better than before. Returns the number of buffers changed.
# The buffers looked at are the chain of buffers that drives the endpoint,
# each driving that chain alone.
proc hold_buffer_chain {end} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [$block findITerm [get_full_name $end]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain [$driver getName]
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc swap_hold_buffers {candidates} {
  set changed 0
  foreach end [get_pins -hierarchical */D] {
    set slack [get_property $end slack_min]
    if {![string is double -strict $slack] || $slack >= 0} {
      continue
    }
    set name [get_full_name $end]
    set buffers [hold_buffer_chain $end]
    set score [expr {min([get_property $end slack_max], $slack)}]
    set before $score
    foreach buffer $buffers {
      set original [get_property [get_cells $buffer] ref_name]
      set best $original
      foreach master $candidates {
        if {$master eq $original} {
          continue
        }
        replace_cell $buffer $master
        set trial [expr {min([get_property $end slack_max], [get_property $end slack_min])}]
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
    utl::report [format "cross-corner hold: %s from %.2f to %.2f ps (setup %.2f, hold %.2f) over %d buffers" \
      $name $before $score [get_property $end slack_max] [get_property $end slack_min] [llength $buffers]]
  }
  return $changed
}
