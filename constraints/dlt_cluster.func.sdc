# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# Views are written without drivers, because write_timing_model would add the
# clock driver's delay to every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {slc*_ev_ready* slc*_cr_valid slc*_cr_data* scan_out*}]
set_load 8 [get_ports {qry_req_ready qry_rsp_valid qry_rsp_hit}]
set_load 8 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The memories have a typical view only.
set memories [get_lib_cells */dlt_ram2p_128x64]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set slice_inputs [get_ports {slc*_ev_valid* slc*_ev_data* slc*_cr_ready}]
set slice_outputs [get_ports {slc*_ev_ready* slc*_cr_valid slc*_cr_data*}]
set_input_delay {*}$outside -max 320 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 320 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

set query_inputs [get_ports {qry_req_valid qry_req_page* qry_req_parity}]
set query_outputs [get_ports {qry_req_ready qry_rsp_valid qry_rsp_hit}]
set_input_delay {*}$outside -max 410 $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set_output_delay {*}$outside -max 410 $query_outputs
set_output_delay {*}$outside -min 0 $query_outputs

# Chains 0 to 21 shift on clk and get the slice budget, chain 22 on pclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 320 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 320 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# APB PORTS
set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set apb_scan_input [get_ports {scan_in[22]}]
set apb_scan_output [get_ports {scan_out[22]}]
set_input_delay {*}$apb_outside -max 5000 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 5000 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# RESETS
# Both resets are asserted asynchronously and reach only two-flop
# synchronizers in each clock domain. The bound keeps the pin-to-synchronizer
# wire within one core cycle, so both domains see a reset in the same few
# cycles. Hold is not checked, since the synchronizers resolve any arrival.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous resets, see above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB command and its response cross by a toggle handshake: each toggle
# enters a two-flop synchronizer, and the command and response registers are
# held until the synchronized toggle has been seen. One core cycle bounds
# every crossing wire, which is well inside the two destination cycles that
# the synchronizer takes. Hold is not checked across the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing from clk to pclk, see above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound in the other direction.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing from pclk to clk, see above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
