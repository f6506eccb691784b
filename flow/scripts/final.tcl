source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/5_5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/6_final_pg.v

# EXTRACTION
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef -corner SS $::env(BUILD_DIR)/6_final.spef
read_spef -corner FF $::env(BUILD_DIR)/6_final.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read (at_mean_arrival). Read
# before the parasitics, they picked another register than sign-off, which
# reads them after (run r10's top: slc2_cr_ready +5.8 ps here, -7.5 ps at
# sign-off), so they are read again once the parasitics are in.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORTS
set report $::env(BUILD_DIR)/6_final_timing.rpt
set stream [open $report w]
close $stream
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_design_area >> $report
check_antennas -report_file $::env(BUILD_DIR)/6_final_antenna.rpt
