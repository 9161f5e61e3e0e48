# Mombasa-VCQ

Mombasa-VCQ is the value-cache rotate-and-quantize unit of an LLM serving accelerator. Each new value vector of an
attention head is rotated by a 128-point Walsh-Hadamard transform, quantized to asymmetric 4-bit codes in groups
of 32 channels by 8 tokens, and appended with its FP16 scales and minima to the paged cache in HBM. The unit
`vcq_unit` holds eight copies of one hardened partition, `vcq_part` (two heads each, two tail SRAMs and two page
buffers), under a top level with the sub-stream edge registers, in-band configuration, an AXI4 512-bit write merge
and read return on the NoC clock, and a JTAG port that runs March C- over all 32 SRAMs. It is built in ASAP7 for
1.125 GHz at the SS corner.

![vcq_part after its ECO, run P5](runs/pictures/p5_part_routed.png)

The picture, drawn by scripts/layout_picture.py from the final database of run P5, is the routed partition: the
four SRAMs along the north edge, the receiver (pink) along the south edge where its ports are, the rotation
(orange), statistics (olive), quantizer (brown) and sequencer (cyan) between them.

The design is **not signed off**. In the first full pass both levels have been taken to routed, filled GDS and
through `signoff` in both modes. The partition (run P5) is open on two items, the top (run U6) fails several;
the open items below give each figure.

RTL freeze: the RTL was frozen at commit 0c1267b. Since then one change has been made, with its reason: 9de443d
lets the core side of the crossing reset run again only after it sees the acknowledge fall, which closes
counterexample C8 of the message model (Mombasa-VCQ protocol models, Counterexamples). A later RTL change needs
a reason from a report, a review or a failing test, given in its commit.

## Targets against results

Figures come from the runs listed in [runs/runs.rst](runs/runs.rst); each names its run. Sign-off figures are
those of `signoff run`, with its own extraction, each mode and corner in a session of its own. Any figure on a
path through an SRAM rests on its typical-only model, so it is an estimate.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition throughput, cycles per vector x lanes | at most 128 | 32 x 4 = 128 | P5 sign-off bench, f916571 |
| Unit throughput, cycles per vector x lanes | at most 16 | 4 x 4 = 16 | U6 sign-off bench, f916571 |
| Credit loop | credit within 4 cycles of the slot freeing | 2 register stages from the slot release to `ss<p>_credit` in every partition, by the own check on the final netlists; asserted in vcq_rx in every bench run | U6 own checks, e065967 |
| Partition setup at SS, 888.9 ps, 5% OCV | 0 | -5.0 ps WNS on 2 endpoints, the select of the west tail SRAM's write data (open) | P5 sign-off, 0c1267b |
| Partition hold at FF | 0 | +1.6 ps | P5 sign-off, 0c1267b |
| Top setup at SS (clk_core, clk_noc) | 0 | -273.1 ps WNS on 2,256 endpoints, clock gates whose clock arrives 200 to 400 ps early (open) | U6 sign-off, 9de443d |
| Top hold at FF | 0 | -60.5 ps at FF, -77.5 ps at SS, edge registers into the write FIFO's scan inputs; 19,835 hold buffers (open) | U6 sign-off, 9de443d |
| Partition cells | about 27,000 (limit 54,000 synthesized, 81,000 by the size check) | 53,936 synthesized at 4 lanes; twice the estimate (open) | P5 sign-off size, 0c1267b |
| Top cells of its own | about 15,000, corrected to 24,000 (limit 30,000) | 29,454 synthesized, the eight partition instances among them (size check passes) | U6, 9de443d |
| Partition utilization | 53% | 52.5% at floorplan, 53% after the tree and routing | P5 |
| SLVT share | at most 28% of cells | 17.5% in the partition, 4.1% of the top's own cells, 15.9% over the unit, by the own check on the final netlists | U6 own checks, e065967 |
| Clock-pin slew at TT | 60 ps (sign-off's ASAP7 bar) | partition 52.6 ps; top 149.5 ps, 2,119 of 13,296 pins over (open) | P5, U6 sign-off |
| Static IR drop per rail, 1.25 x virus power | 1.2% (8.4 mV) per level | partition at virus power (52.3 mW at TT, SRAMs at the specification's estimate): VDD 4.57 mV (0.65%), VSS 4.86 mV (0.69%); top not judged (its ir check had not ended when the pass was landed), power check passes | P5, U6 sign-off |
| DRC, LVS, antennas | clean | partition: DRC and LVS pass; top: DRC and LVS pass; ASAP7 has no antenna rules | P5, U6 sign-off |

`LANES` is 4: at 8 lanes the partition synthesized to 71,970 cells and at 4 lanes to 57,931 (53,936 now), so 4
is the accepted value nearest the plan's 27,000. Both are far above the estimate, which is an open item
below.

## Closed and open

Closed:
- Specification, interface manual, protocol model results and the review table in doc/.
- Murphi message and pipeline models (`make model`, 5 min 28 s), which follow the RTL's crossing handshake, its
  release after C8's fix, and its decode order, with the cuts that doc/protocol_models.rst lists.
- Reference model and both testbenches, with runs for C8 (`reset_release`, inside the `reset_sweep` run) and C9
  (`clear_margin`, inside the `prefill` run); coverage in CI at both levels (partition 99.35% of lines and 99.18%
  of branches, top 99.61% and 99.21%); mutants 29 of 30 and 19 of 20 at the partition, 27 of 30 and 20 of 20 at
  the top.
- Scan: four chains in the partition and four of the top's own, stitched by location, none ending on a
  synchronizer's first stage. The scan shift simulation passes through the four chains of the partition's final
  netlist (P5) and all 36 chains of the top's final netlist with the partition's (U6).
- Both levels to routed, filled GDS with no router violation; the partition's timing views from its final
  database, one corner a session.
- The partition's ECO on sign-off's parasitics (run P5), which took setup from -62.0 to -5.0 ps and cleared hold,
  slew and clock-pin slew.
- Four-state Icarus simulation at both levels (`make fourstate`): no control output is unknown after reset.
- The project's own sign-off scripts (`make own-checks`), each with a failing case (`make own-checks-fails`,
  `make fourstate-fails`, `make scan-shift-fails`, `make check-floorplan-fails`).

Open (each also in signoff/pending where a sign-off check covers it):
- Top setup (run U6): -273.1 ps at SS on 2,256 endpoints. The worst paths end at clock gate enables whose clock
  arrives 200 to 400 ps before the launching registers, because each gate drives its own subtree over registers
  spread along the spine (the AXI load gates and the assemblers' lane gates). The gates need cloning by the
  location of their registers before the tree.
- Top hold: -60.5 ps at FF and -77.5 ps at SS, and 19,835 hold buffers, most of them on the 1,536 sub-stream
  inputs, whose edge registers are clocked up to 114 ps from the mean arrival (361 of 1,552 top port registers
  over the 44.4 ps of port skew). The edge registers need their own early clock.
- Top shift mode: the recovery of `jtag_trst_n` at the TAP's `tdo` register (-744 ps), hold from the TAP's
  control register into the BIST start synchronizer (-697 ps) and `scan_out` output hold (-233 ps).
- Top slew: 259 pins over the limit, worst 3.6 ns on `test_mode`, which the flow's constraints hold by case
  analysis so that no step buffered it.
- The top's sign-off run failed structure and crossings for want of configuration entries; with them, a run of
  those two checks alone passes. The full run has not been repeated.
- Top clocks: clock-pin slew of 149.5 ps at TT on 2,119 of 13,296 pins against 60 ps, and clk_core port skew of
  115.9 ps at SS on 335 port registers; in shift the TAP's `tdo` register is 754.5 ps from the clk_test mean.
- The top's sign-off run of U6 had not finished its ir, routing and levels checks when this pass was landed,
  and the stop ended it, so those three are not judged at the top; no top IR map exists yet.
- Partition setup at SS: -5.0 ps on 2 endpoints, from `u_seq/rr_valid_q` into the west tail SRAM's write data.
  The register selects the write data of both tail SRAMs through a buffered fan-out; the RTL change is a select
  register for each SRAM.
- The sign-off rtl check leaves 473 of 10,658 register next states and 84 of 680 SRAM inputs of the partition
  unproved, because 63 RTL registers were merged or removed in synthesis; the final netlist passes every bench
  run and equals the synthesized one.
- C8's bench run cannot reach the old RTL's window in simulation (synchronizers there always resolve in two
  edges), so the message model stays its check; the bench does not assert the handshake rule itself.
- `forced_alloc` in the sequencer allocates a page-queue region without checking `alloc_ready`. No bench run reaches
  it (12 runs and 427 extra seeds), and nothing proves it unreachable.
- Surviving mutants with no test that catches them: at the top a constant in `vcq_fwht` (line 122) that gives the
  same value as saturation, the clear term of `a_fresh` in `vcq_stats`, which no legal sequence exercises, and a
  lost `out_valid` reset in `vcq_fwht_lane_stage`, flushed within 2 cycles of every legal reset; at the partition
  the `leftover_ok` condition of the copy writer, which only delays a read-back, and a mis-set `decode_wait`,
  which matters only for read-return words that no legal port stimulus sends.
- Cell counts: the partition is 2.0 times the plan's estimate, and the top 1.2 times its corrected estimate.
- The unit bench's reset_sweep (now with reset_release), reset_core and bist_idle runs take more than the 20,000
  clk_core cycles aimed at.
- The flow's partition chain now ends with the ECO stage, which needs sign-off's parasitics of the routed
  database and a second detailed route; a clean `make` has not yet run the whole chain in one pass (P5 ran the
  ECO and what follows on P4's routed database).

## Use

The project needs the machine's EDA tools on PATH: `signoff` (the project's sign-off command; only its
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3, and KLayout's Python module (`$PYTHON_EXE`) for the GDS
stream and the layout pictures. `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, both benches with coverage, mutants, the partition through scan stitching with its floorplan and chain check, and the early sign-off of both levels |
| `make part-gds part-final-views` | partition: synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing, ECO on sign-off's parasitics, fill, GDS and timing views in build/vcq_part |
| `make unit-gds` | the top from synthesis to GDS in build/vcq_unit, with the partition's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the four-state, scan shift and own checks with their failing cases |
| `make model` | both Murphi models |
| `make unit-tests` | the unit testbenches of single modules in tests/unit |

`.ci/run` runs `make ci`. build/ holds every result and is rebuilt from committed files; each stage is redone when
the content of its inputs changes.

The partition's figures come from the sign-off run of P5 (RTL of 0c1267b, ECO stage of c72dd74, recorded in
runs/signoff.csv), the top's from the sign-off run of U6 (RTL of 9de443d, flow of 75a8a93 with the settings of
1587309, partition views and GDS of P5); each table row names its run. P5 and U6 ran their stages in scratch
folders with `make`'s recipes, as runs/p5_partition_eco.rst and runs/u6_unit_route.rst say.
