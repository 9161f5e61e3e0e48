# Mombasa-VCQ partition: the specification's targets
kind = "block"
kit = "asap7"

# planned size, corrected at the first synthesis at LANES = 4 from the first estimate of
# 27,000; the size check allows 1.5 times
cells = 54000

[limits]
# 21 mV per rail at 1.25 x power-virus power, shared equally with the top level:
# 10.5 mV at 1.25 x is 8.4 mV at the virus power itself, 1.2% of 0.7 V
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.125 GHz, 3% setup uncertainty, 8 ps hold
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.02667]

# test clock, 200 MHz, scan shift only
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# throughput: one 128-element vector per 128 / lanes cycles (16 at 8 lanes, 32 at 4)
[[goal]]
figure = "lane_cycles_per_vector"
value = "bench_cycles_per_vector * bench_lanes"
max = 128

# outline at 53% utilization, fixed at RTL freeze from the frozen design (die 25,841 um2),
# with 2% for changes after the freeze
[[goal]]
figure = "die_area_um2"
max = 26400
