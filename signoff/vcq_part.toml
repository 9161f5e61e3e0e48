include = ["signoff/vcq_part.limits.toml", "signoff/vcq_part.sources.toml"]
design = "designs/vcq_part.json"

# the ECO stage reads sign-off's parasitics of the routed database (-D part_odb=build/vcq_part/routed.odb)
[vars]
part_odb = "build/vcq_part/final.odb"
part_gds = "build/vcq_part/final.gds"

[files]
synth = "build/vcq_part/synth.v"
odb = "$part_odb"
gds = "$part_gds"

[[mode]]
name = "func"
sdc = ["constraints/vcq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcq_part_shift.sdc"]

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

# Header bits 46:40 are reserved and ignored (interface manual, Beats and packets), and the partition has no
# clock mux or reset synchronizer, so test_mode is only passed to it for a uniform test interface.
[[allow]]
what = "unread_input"
names = ["rx_hdr[40]", "rx_hdr[41]", "rx_hdr[42]", "rx_hdr[43]", "rx_hdr[44]", "rx_hdr[45]", "rx_hdr[46]", "test_mode"]
reason = "reserved header bits, and a test pin that the partition does not need"

# the feed sites under the top's M7 straps are generated from the power grid (make part-sources)
[[rebuilt]]
committed = "signoff/vcq_part.sources.toml"
built = "build/vcq_part/power_sources.toml"

# the specification's estimate of SRAM power at full access, which the fakeram models do not carry
[power]
workload = "test=virus,seed=1"
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram_256x64 = 2.0

# partition ports: 40% of the period outside, the rest is the top's route, checked flat
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
