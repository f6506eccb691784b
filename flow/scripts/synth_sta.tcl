set top $::env(LEVEL)
set out $::env(OUT_DIR)

# DESIGN
# Cell libraries come first, so that the session works in ps and fF.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $top
read_sdc constraints/$top.func.sdc

# REPORTS
set report $out/1_synth_sta.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_delay -min_delay -violators >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
check_setup -verbose >> $report
