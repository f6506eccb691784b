read_db $::env(BUILD_DIR)/2_floorplan.odb
set halo $::env(MACRO_HALO)

# TAPS AND END CAPS
# Rows are cut back by the memory keep-out, so no cell sits in a halo.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 rails, doubled on M2 as in the kit's own grid, and M5 straps. The top
# supply layer carries the pins: M5 in a partition, M9 at the top.
set top_layer $::env(MAX_SUPPLY_LAYER)
set strap_width $::env(PDN_STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 \
  -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# TOP STRAPS
# M8 and M9 over the whole die. The vias from M5 to M8 stack through the
# H-tree layers. pdngen's own cut pitches on V6 and V8 are too tight for the
# kit's DRC deck. A full stack under a 1.6 um M8 strap left M6 pads 1.55 um
# tall, over the deck's 640 nm limit on M6's vertical width (run r07, 641
# markers): six rows of cuts keep them at 454 nm.
if {$top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing 0.4 \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET) -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing 0.4 \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET) -extend_to_boundary
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MEMORIES AND PARTITIONS
# Memory M4 rails meet the M5 straps that cross them. A hardened partition
# offers its M5 straps, which the M8 straps join by stacked vias.
set memories {}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  } elseif {[lsearch $::env(MACROS) $master] >= 0} {
    lappend memories $master
  } else {
    lappend partitions $master
  }
}
set halos [list $halo $halo $halo $halo]
if {[llength $memories] > 0} {
  define_pdn_grid -macro -name memories -cells [lsort -unique $memories] -voltage_domains CORE -halo $halos
  add_pdn_connect -grid memories -layers {M4 M5}
}
# The partitions' grid halo is smaller than the row keep-out, so that the
# straps in the channels reach the rows' edge rails. With both the same, the
# channel's two edge rails (both VSS) lay on the strap ends' line and got no
# via, and their cells drew the current along the M1 rails from the spine:
# 5.14% of drop at the top in run r08 against 1.37% in a trial at 0.54 um.
set partition_halo $halo
if {[info exists ::env(PDN_PARTITION_HALO)]} {
  set partition_halo $::env(PDN_PARTITION_HALO)
}
if {[llength $partitions] > 0} {
  define_pdn_grid -macro -name partitions -cells [lsort -unique $partitions] -voltage_domains CORE \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
}

pdngen
# M4 STRAPS
# pdngen refuses the rails' via stacks through an M4 strap of their own net and
# then reports the rails below as unconnected channels. So the M4 straps are
# drawn after the grid, each over a rail of its own net, where they join the
# M5 straps through the rails' existing stacks. They stop short of the
# memory keep-outs and of the pin edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[$block getTech] findLayer M4]
set core [$block getCoreArea]
set edge_gap [expr {round(1.0 * $dbu)}]
set half [expr {round($strap_width * $dbu / 2)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set keep [expr {round($halo * $dbu)}]
    lappend obstacles [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
}
set pitch [expr {round($::env(PDN_M4_PITCH) * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
for {set y [expr {[$core yMin] + round($::env(PDN_M4_OFFSET) * $dbu)}]} {$y + $row + $half < [$core yMax]} {incr y $pitch} {
  foreach {net centre} [list VDD $y VSS [expr {$y + $row}]] {
    set spans [list [list [expr {[$core xMin] + $edge_gap}] [expr {[$core xMax] - $edge_gap}]]]
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$centre + $half <= $y0 || $centre - $half >= $y1} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend cut $span
          continue
        }
        if {$x0 > $a} { lappend cut [list $a $x0] }
        if {$x1 < $b} { lappend cut [list $x1 $b] }
      }
      set spans $cut
    }
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach span $spans {
      lassign $span a b
      if {$b - $a > 2 * $edge_gap} {
        odb::dbSBox_create $swire $m4 $a [expr {$centre - $half}] $b [expr {$centre + $half}] STRIPE
      }
    }
  }
}

# Only the grid itself is checked here, since cells are not placed yet.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD_DIR)/3_pdn.odb
