source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(BLOCK_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)

# The scan enable reaches every flop and needs its buffer tree, which repair
# leaves out while the constraints hold it constant. test_mode crosses the
# whole top to the four partitions and the test enables, so it is released
# too: unbuffered, it reached 351 ps of slew at SS against 320 (run r28).
set scan_enable [get_ports [list $::env(SCAN_ENABLE) test_mode]]
unset_case_analysis $scan_enable

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Target density is the design's own uniform density plus a margin.
set density [expr {min(0.95, [gpl::get_global_placement_uniform_density] + $::env(DENSITY_MARGIN))}]
utl::report [format "placement density %.3f" $density]
global_placement -timing_driven -routability_driven -density $density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Electrical repair strings buffers in a line along wide fanouts, such as the
# data and mask pins of a Bloom macro, so setup repair rebuilds them.
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 2 "$unconnected supply pins are not connected"
}

write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def

# UTILIZATION
# Standard cells without taps and end caps, over the rows, which tapcell has
# already cut back around the memory keep-outs.
set block [ord::get_db_block]
set cell_area 0
set row_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]

# TIMING REPORT
set_case_analysis 0 $scan_enable

# With the constraints whole again, the make rule fails the stage on what
# this prints: an unconstrained endpoint, a register without a clock, or an
# SDC line that matched nothing.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
utl::report "constraint check done"

estimate_parasitics -placement
set report $::env(BUILD_DIR)/4_place_timing.rpt
set stream [open $report w]
puts $stream [format "utilization %.4f (cells %.1f um2, rows %.1f um2)" \
  [expr {$cell_area / $row_area}] [expr {$cell_area / $dbu2}] [expr {$row_area / $dbu2}]]
close $stream
report_design_area >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
