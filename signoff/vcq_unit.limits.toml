# Mombasa-VCQ unit, top level: the specification's targets
kind = "block"
kit = "asap7"

# planned size of the top level's own logic, corrected at the first synthesis from the
# first estimate of 15,000; the size check allows 1.5 times
cells = 30000

[limits]
# 21 mV per rail at 1.25 x power-virus power, shared equally with the partition:
# 10.5 mV at 1.25 x is 8.4 mV at the virus power itself, 1.2% of 0.7 V
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

# NoC clock, 1.25 GHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# JTAG clock, 50 MHz
[[timing.clock]]
name = "jtag_tck"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# test clock, 200 MHz, scan shift only
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# sub-streams: the projection engine sits across the cluster, 578 ps (65%) outside each way
[[timing.port]]
name = ["ss*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4 port on the NoC clock, 360 ps outside each way
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: one 128-element vector per 16 / lanes cycles for the unit (2 at 8 lanes, 4 at 4)
[[goal]]
figure = "lane_cycles_per_vector"
value = "bench_cycles_per_vector * bench_lanes"
max = 16
