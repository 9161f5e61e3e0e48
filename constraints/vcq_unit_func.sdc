create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_noc -period 800 [get_ports clk_noc]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 26.67 [get_clocks clk_core]
set_clock_uncertainty -setup 24 [get_clocks clk_noc]
set_clock_uncertainty -setup 600 [get_clocks jtag_tck]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_noc jtag_tck}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ocv derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional operation: the clock muxes pass the functional clocks and the resets come through their synchronizers.
# test_mode and scan_en are low. The flow leaves both free, so that scan paths are repaired and the test_mode net,
# which reaches every partition stage, is buffered like any other input.
if {![info exists ::vcq_flow]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# write_timing_model counts a driver on the clock port into every arc, so the flow and its timing views go without it
if {![info exists ::vcq_flow]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_noc jtag_tck}]
}

# Port budgets count from the mean clock arrival at the top's registers (specification, Port budgets). Sign-off
# times one corner a session and takes that corner's mean as a number, so that the 5% OCV falls on the top's own
# capture or launch clock and on the path inside. Counted from a reference register instead, the outside delay
# also carries that register's derated clock path, which the timer does not credit back where it shares the
# tree with the port register: in run U9 the sub-stream inputs lost 10% of about 940 ps of insertion, setup
# failed on 669 of them at SS and hold on 705 at FF, and no hold delay could meet both on 709 of them. With the
# number, the same layout meets setup on all 1,544 by at least 20.6 ps and misses hold at FF on two, by 12.1 ps.
# The flow times both corners in one session, where one number cannot serve both, so it counts from the
# register nearest the mean at every corner, which asks more of the layout than sign-off does.
source /opt/signoff/sdc.tcl
proc port_budget {direction clock max min ports args} {
  if {[info exists ::vcq_flow]} {
    set reference [at_mean_arrival $clock]
    set_${direction}_delay {*}$reference {*}$args -max $max $ports
    set_${direction}_delay {*}$reference {*}$args -min $min $ports
  } else {
    # an input is launched outside at the mean arrival; an output is captured there
    set mean [mean_clock_arrival $clock]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set_${direction}_delay -clock $clock {*}$args -max [expr {$max + $sign * $mean}] $ports
    set_${direction}_delay -clock $clock {*}$args -min [expr {$min + $sign * $mean}] $ports
  }
}

# sub-streams: the projection engine sits across the cluster, 578 ps outside each way
set stream_in [get_ports {ss*_valid ss*_data[*] ss*_hdr[*]}]
port_budget input clk_core 578 0 $stream_in
port_budget output clk_core 578 0 [get_ports ss*_credit]

# axi manager port, 360 ps outside each way
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
port_budget input clk_noc 360 0 $axi_in
port_budget output clk_noc 360 0 $axi_out

# jtag: the probe drives tms and tdi from the falling edge of tck and samples tdo on the rising edge.
# Half of each 10 ns phase is given to the probe and its cable, which leaves 5 ns inside for either path.
port_budget input jtag_tck 5000 0 [get_ports {jtag_tms jtag_tdi}] -clock_fall
port_budget output jtag_tck 5000 0 [get_ports jtag_tdo]

# Test ports, idle in functional operation, each on the clock of its chain with 40% of the period outside. The
# partitions' chains 0 to 31 and the top's 32 and 33 shift core flops, chain 34 noc flops and chain 35 tck flops.
set core_in {}
set core_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
port_budget input clk_core 355.6 0 [get_ports $core_in]
port_budget output clk_core 355.6 0 [get_ports $core_out]
port_budget input clk_noc 320 0 [get_ports {scan_in[34]}]
port_budget output clk_noc 320 0 [get_ports {scan_out[34]}]
port_budget input jtag_tck 8000 0 [get_ports {scan_in[35]}]
port_budget output jtag_tck 8000 0 [get_ports {scan_out[35]}]

# The scan paths are deselected in functional operation, where scan_en is low, and mode shift times them on
# clk_test. Here their setup would only hold the routes between the mid-edge pins and the far partitions to
# the core period, so only their hold checks are kept.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# The flow leaves scan_en and test_mode free. The enable itself switches only in shift, where its tree to every
# scan flop of the three domains has 2,850 ps inside the test period (5 ns, less 2 ns outside and 150 ps
# uncertainty), so it is bounded by that and not by the core clock. test_mode changes only between modes, with
# the clocks stopped, and takes the same bound.
if {[info exists ::vcq_flow]} {
  set_max_delay 2850 -from [get_ports scan_en]
  set_max_delay 2850 -from [get_ports test_mode]
}

# Read-return data, a multicycle path of two cycles. The read return sends a word at most every other cycle and
# holds it on the bus for two (specification, Top level), the partitions take the valid one flop after the data,
# and a partition reads rr_data only into its read-return register, whose clock gate opens on rr_valid. So the
# data flops of the two read-return stages reach the partitions' registers in two cycles, and hold stays at the
# launch edge. vcq_unit asserts in every bench run that the data on a partition's half of the bus is the same as
# in the cycle before whenever that partition's rr_valid is high.
proc read_return_data {} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp {^u_rr_(west|east)\.data_n\[[0-9]+\]} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set_multicycle_path -setup 2 -from [read_return_data] -through [get_pins {u_part*/rr_data[*]}]
set_multicycle_path -hold 1 -from [read_return_data] -through [get_pins {u_part*/rr_data[*]}]

# resets assert asynchronously and are released through a synchronizer in each domain, so they are bounded
# to one period of the fastest clock that they reach and carry no hold check. The NoC reset's bound holds from
# the pin through its synchronizers' asynchronous clear to every register that the reset clears, which the NoC
# side's commit of R beats and B responses relies on (specification, Resets). The timer takes a clear arc through
# to a synchronizer's output only with these arcs enabled, so they are enabled for every corner of this mode.
set ::sta_preset_clear_arcs_enabled 1

# The core reset's bound ends at its synchronizers' reset pins: the logic behind u_func_reset_sync samples no
# asynchronous assertion, and a partition with its edge registers and request stage is cleared by any cycle with
# its rst_n low (specification, Resets), so no register relies on when the assertion arrives past them. The clear
# arcs of the core reset's synchronizers (u_core_reset_sync and the partition stages' u_sync, 18 flops) are
# therefore disabled; their recovery and removal checks stay.
proc core_reset_synchronizers {} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp {^(u_core_reset_sync|g_spine\[[0-9]+\]\.u_part_stage/u_sync)\.stage\[[01]\]} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 18} {
    error "core reset synchronizers: [llength $cells] flops found, 18 expected"
  }
  return $cells
}
# the core reset's synchronizers pass no clear arc, as stated above
set_disable_timing -from RESETN -to QN [core_reset_synchronizers]
set_max_delay -ignore_clock_latency 888.889 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_noc_n]
set_false_path -hold -from [get_ports rst_noc_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# first stage of each synchronizer (vcq_sync and vcq_reset_sync) on one clock
proc synchronizer_inputs {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[regexp {_sync\.stage\[0\]} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# storage words of the crossing fifos written on one clock
proc fifo_storage {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[regexp {_fifo\.g_entry\[[0-9]+\]\.word} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# the clocks are asynchronous: each crossing is bounded by the shorter period of its two clocks, with no hold check.
# Gray pointers and handshakes, core to noc and back
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [synchronizer_inputs clk_noc]
set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs clk_noc]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_noc] -to [synchronizer_inputs clk_core]
set_false_path -hold -from [get_clocks clk_noc] -to [synchronizer_inputs clk_core]

# fifo words, read on the other side once their pointer has passed two synchronizer stages
set_max_delay -ignore_clock_latency 800 -from [fifo_storage clk_core] -to [get_clocks clk_noc]
set_false_path -hold -from [fifo_storage clk_core] -to [get_clocks clk_noc]
set_max_delay -ignore_clock_latency 800 -from [fifo_storage clk_noc] -to [get_clocks clk_core]
set_false_path -hold -from [fifo_storage clk_noc] -to [get_clocks clk_core]

# bist background from the tap, written in the same update as the start bit and sampled by the bist only
# once that bit has passed its synchronizer, so it crosses like the fifo words
proc bist_background {} {
  set cells {}
  foreach cell [all_registers -clock jtag_tck -cells] {
    if {[regexp {u_tap\.control\[[12]\]} [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set_max_delay -ignore_clock_latency 888.889 -from [bist_background] -to [get_clocks clk_core]
set_false_path -hold -from [bist_background] -to [get_clocks clk_core]

# bist start into the core domain, bist status and error counts into the tap
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks jtag_tck] -to [synchronizer_inputs clk_core]
set_false_path -hold -from [get_clocks jtag_tck] -to [synchronizer_inputs clk_core]
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks clk_core] -to [synchronizer_inputs jtag_tck]
set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs jtag_tck]
