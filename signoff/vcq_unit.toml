include = ["signoff/vcq_unit.limits.toml", "signoff/vcq_unit.bumps.toml"]
design = "designs/vcq_unit.json"
patience = 4

# the partitions' views: those of the placed partition for the early checks, the routed partition's
# (-D part_views=build/vcq_part/final_views) for a run on the final layout, which is built with them; a run
# made in another folder names it as unit_build, and the partition it was built with as part_gds and part_report
[vars]
part_views = "build/vcq_part/views"
part_gds = "build/vcq_part/final.gds"
part_report = "build/signoff/vcq_part/report.json"
unit_build = "build/vcq_unit"
unit_odb = "build/vcq_unit/final.odb"

[files]
synth = "$unit_build/synth.v"
odb = "$unit_odb"
gds = "$unit_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcq_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcq_unit_shift.sdc"]

[[macro]]
name = "vcq_part"
lef = "$part_views/vcq_part.lef"
gds = "$part_gds"
lib = { slow = "$part_views/vcq_part_slow.lib", typical = "$part_views/vcq_part_typical.lib", fast = "$part_views/vcq_part_fast.lib" }
report = "$part_report"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/bist_fault_pkg.sv", "tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/bist_fault_pkg.sv", "tb/sram/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# the bump sites are generated from the power grid (make unit-bumps)
[[rebuilt]]
committed = "signoff/vcq_unit.bumps.toml"
built = "$unit_build/bumps.toml"

[power]
workload = "test=virus,seed=1"

# jtag: the probe launches tms and tdi 5 ns after the falling edge of tck and samples tdo 5 ns before its edge
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and static test pins: asynchronous or held, bounded by the SDC's max delays
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
