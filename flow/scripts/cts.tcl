source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/5_0_scan.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# PORT BUDGETS
# The constraints count the port delays from the mean arrival at the
# registers once the tree exists. Shift paths are timed in the functional
# clock too, so that they get hold repair. Setup repair holds the scan enable
# low, because shift paths have ten times the functional period.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]

# SCAN GATES
# The chain outputs' AND gates were dropped at their ports by the stitching.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)

# TIMING REPAIR
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
# The repair stops with RSZ-0060 at the buffer limit; what it inserted up to
# then stays, and the reports give what is left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)} message]} {
  utl::warn FLW 21 "cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/5_cts.odb

# REPORTS
estimate_parasitics -placement
set report $::env(BUILD_DIR)/5_cts_timing.rpt
report_clock_skew > $report
report_design_area >> $report
# Setup with the scan enable low, hold with it free.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
report_worst_slack -min >> $report
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
