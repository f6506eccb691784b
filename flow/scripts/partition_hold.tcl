# HOLD INTO THE PARTITIONS
# The top times the partitions on their views, and flat timing reads hold on
# paths into a partition far worse than the views do: in run r18 the worst
# block input into a partition stood at +17.9 ps on the views and -0.6 ps
# flat, because flat timing derates the partition's own clock tree early and
# late and takes the port budget's reference from another tree. During the
# top's hold repair the hold uncertainty at the partitions' clock pins is
# raised to ECO_PARTITION_HOLD_UNCERTAINTY (ps), so that the repair leaves
# the paths into the partitions that much more slack than the rest; it is
# lowered again before any report, and sign-off never sees it.

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lappend pins [get_pins [$inst getName]/$::env(HTREE_CLOCK)]
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 40 "partition hold: no instance of $::env(PARTITION)"
  }
  return $pins
}

# Worst hold slack at the partitions' input pins.
proc partition_input_hold {} {
  set worst 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
      continue
    }
    foreach pin [get_pins [$inst getName]/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc raise_partition_hold {} {
  if {![info exists ::env(ECO_PARTITION_HOLD_UNCERTAINTY)]} {
    return 0
  }
  set_clock_uncertainty -hold $::env(ECO_PARTITION_HOLD_UNCERTAINTY) [partition_clock_pins]
  return 1
}

proc lower_partition_hold {} {
  if {[info exists ::env(ECO_PARTITION_HOLD_UNCERTAINTY)]} {
    unset_clock_uncertainty -hold [partition_clock_pins]
  }
}
