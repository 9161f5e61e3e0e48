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

# Every write is a single-beat INCR burst of 64 bytes and every fetch an INCR burst of 64-byte beats, neither
# locked (interface manual, Writes; Fetches and the write fence), so these request fields are constants.
[[allow]]
what = "constant_output"
names = ["axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]",
         "axi_awlen[7]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_awburst[0]", "axi_awburst[1]",
         "axi_awlock", "axi_wlast", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]",
         "axi_arburst[1]", "axi_arlock"]
reason = "fixed burst type, size, length and lock of the AXI requests"

# SLVERR and DECERR are both errors and OKAY success, with EXOKAY never expected (interface manual, Error
# responses), so bit 1 of a response decides and bit 0 is not read.
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the low bit of an AXI response only tells SLVERR from DECERR, which the unit treats alike"

# clock-domain crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_ar_fifo.rd_gray", "u_ar_fifo.wr_gray", "u_b_fifo.rd_gray", "u_b_fifo.wr_gray", "u_r_fifo.rd_gray",
        "u_r_fifo.wr_gray", "u_w_fifo.rd_gray", "u_w_fifo.wr_gray", "u_cfg.read_error_gray", "u_cfg.read_errors[7]",
        "u_cfg.write_error_gray", "u_cfg.write_errors[7]", "u_bist.busy", "u_bist.done", "u_bist.fail",
        "u_link.noc_clear", "u_link.noc_need", "u_link.state[0]"]
reason = "Gray pointers of the crossing FIFOs and error counts, BIST status to the TAP, and the levels of the crossing reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control"]
to = ["u_bist.u_start_sync.stage"]
reason = "the BIST start bit of the TAP's control register"

[[crossing]]
scheme = "qualified"
from = ["u_tap.control"]
to = ["u_bist.pattern"]
reason = "held in the control register and read only after the synchronized start"

[[crossing]]
scheme = "qualified"
from = ["u_ar_fifo.g_entry[*].word", "u_b_fifo.g_entry[*].word", "u_r_fifo.g_entry[*].word", "u_w_fifo.g_entry[*].word"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["g_spine[*].u_part_stage.u_sync.stage", "u_core_reset_sync.stage"]
reason = "core reset through its synchronizers, the top's and each partition stage's"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_noc_reset_sync.stage", "u_noc_seen_sync.stage"]
reason = "NoC reset through its synchronizer, and seen on the core side through another"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_tap.control", "u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.state", "u_tap.tdo"]
reason = "the TAP's own asynchronous reset (interface manual, Resets); the TAP acts on the first rising edge of jtag_tck after its release"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data, which the partitions take only with scan_en high in mode shift; scan_en is 0 in func"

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

# The read-return data is timed as a two-cycle path into the partitions, which holds while a partition's rr_valid
# comes one flop after the data. Without that flop the assertion in vcq_unit must fail the bench.
[[fault]]
patch = "tests/faults/rr_control_unregistered.patch"
fails = "bench"

# Each port's target address is a register that a select reads two cycles after the header at the earliest. A
# copy whose sum lags by one more cycle must fail the assertion in vcq_merge.
[[fault]]
patch = "tests/faults/merge_target_late.patch"
fails = "bench"
