create_clock -name clk_test -period 5000 [get_ports clk_test]
set_clock_uncertainty -setup 150 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ocv derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift: every clock mux selects clk_test and every domain takes its reset from its pin
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 40% of the test period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]
set outside_delay 2000

# scan chains
set_input_delay {*}$outside -max $outside_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# the resets are plain inputs in shift, and the functional ports keep a budget so that no endpoint is left unconstrained
set functional_in [get_ports {rst_core_n rst_noc_n jtag_trst_n ss*_valid ss*_data[*] ss*_hdr[*] jtag_tms jtag_tdi}]
set_input_delay {*}$outside -max $outside_delay $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_input_delay {*}$outside -max $outside_delay [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" axi_*]
set functional_out [get_ports {ss*_credit}]
set_output_delay {*}$outside -max $outside_delay $functional_out
set_output_delay {*}$outside -min 0 $functional_out
# jtag_tdo changes on the falling edge of the TAP's clock (IEEE 1149.1). In shift it carries no scan data and keeps
# a budget only so that it is constrained; it is taken from the falling edge a whole test period later, so that the
# 40% outside is of a period here as for every other port, and not of the half period that a rising-edge
# reference would leave (2,000 ps outside of 2,500 ps in run U9).
set_output_delay {*}$outside -clock_fall -max $outside_delay [get_ports jtag_tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports jtag_tdo]
set_output_delay {*}$outside -max $outside_delay [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" axi_*]

# The data input of every scan flop is deselected in shift. Case analysis holds scan_en, and with it the SE pin of
# every scan flop, at 1, and the flop then takes SI: its Liberty function is SE ? SI : D, and the kit gives the
# D setup and hold checks only under the condition !SE, besides an unconditional copy that the timer uses. There
# is no capture mode (specification, Clocks and modes), so no value on a D input is ever sampled in shift. The
# list is built from the timer's own constants: the D pins of registers whose SE pin is at logic 1 here. In run
# U9 these checks were 2,615 of the 2,649 hold misses in shift, all of them functional paths between domains that
# are asynchronous in func and share clk_test only in shift.
proc deselected_data_pins {} {
  set pins {}
  foreach cell [all_registers -cells] {
    set enable ""
    set data ""
    foreach pin [get_pins -of_objects $cell] {
      switch -- [get_property $pin lib_pin_name] {
        SE { set enable $pin }
        D { set data $pin }
      }
    }
    if {$enable eq "" || $data eq ""} continue
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend pins $data
    }
  }
  return $pins
}
# Before scan insertion (the early check on the synthesized netlist) no register has an SE pin and nothing is
# declared; on a netlist with scan flops whose SE the case analysis does not reach, their D checks stay timed.
set deselected [deselected_data_pins]
if {[llength $deselected]} {
  # the D inputs that SE deselects in shift, as above
  set_false_path -to $deselected
}
