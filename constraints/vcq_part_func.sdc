create_clock -name clk_core -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 26.67 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ocv derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram models have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# scan_en is low in functional operation. The flow leaves it free, so that scan paths are repaired too.
if {![info exists ::vcq_flow]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# write_timing_model counts a driver on the clock port into every arc, so the flow and its timing views go without it
if {![info exists ::vcq_flow]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# port budgets, 40% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_delay 355.6

# reset
set_input_delay {*}$outside -max $outside_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# stream
set stream_in [get_ports {rx_valid rx_data[*] rx_hdr[*]}]
set_input_delay {*}$outside -max $outside_delay $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $outside_delay [get_ports rx_credit]
set_output_delay {*}$outside -min 0 [get_ports rx_credit]

# requests
set request_out [get_ports {rq_valid rq_head rq_data[*] rq_kind[*] rq_last}]
set_input_delay {*}$outside -max $outside_delay [get_ports rq_ready]
set_input_delay {*}$outside -min 0 [get_ports rq_ready]
set_output_delay {*}$outside -max $outside_delay $request_out
set_output_delay {*}$outside -min 0 $request_out

# read return
set return_in [get_ports {rr_valid rr_head rr_data[*] rr_last}]
set_input_delay {*}$outside -max $outside_delay $return_in
set_input_delay {*}$outside -min 0 $return_in

# bist collars
set bist_in [get_ports {bist_en bist_ce bist_we bist_sel[*] bist_addr[*] bist_pattern[*] bist_check bist_clear}]
set_input_delay {*}$outside -max $outside_delay $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set_output_delay {*}$outside -max $outside_delay [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*]}]

# test ports, idle in functional operation but timed like the rest
set test_in [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$outside -max $outside_delay $test_in
set_input_delay {*}$outside -min 0 $test_in

# The flow times scan_en against the functional clock only so that its hold is repaired. It changes between
# cycles of the 200 MHz test clock, so it gets the whole functional cycle here, not the functional budget.
if {[info exists ::vcq_flow]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
