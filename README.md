# Mombasa-VCQ

Mombasa-VCQ is the value-cache rotate-and-quantize unit of an LLM serving accelerator. Each new value vector of an
attention head is rotated by a 128-point Walsh-Hadamard transform, quantized to asymmetric 4-bit codes in groups
of 32 channels by 8 tokens, and appended with its FP16 scales and minima to the paged cache in HBM. The unit
`vcq_unit` holds eight copies of one hardened partition, `vcq_part` (two heads each, two tail SRAMs and two page
buffers), under a top level with the sub-stream edge registers, in-band configuration, an AXI4 512-bit write merge
and read return on the NoC clock, and a JTAG port that runs March C- over all 32 SRAMs. It is built in ASAP7 for
1.125 GHz at the SS corner.

![vcq_part after routing, run P4](runs/pictures/p4_part_routed.png)

The picture, drawn by scripts/layout_picture.py from the final database of run P4, is the routed partition: the
four SRAMs along the north edge, the receiver (pink) along the south edge where its ports are, the rotation
(orange), statistics (olive), quantizer (brown) and sequencer (cyan) between them.

The design is **not signed off**. In a first full pass the partition has been taken to a routed, filled GDS and
through `signoff`, and the top through scan stitching and its clock tree into global routing; the open items
below say what failed and what has not run.

RTL freeze: the RTL is frozen at commit 0c1267b. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit.

## Targets against results

Figures come from the runs listed in [runs/runs.rst](runs/runs.rst); each names its run. Sign-off figures are
those of `signoff run`, with its own extraction, each mode and corner in a session of its own. Any figure on a
path through an SRAM rests on its typical-only model, so it is an estimate.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition throughput, cycles per vector x lanes | at most 128 | 32 x 4 = 128 | P4 sign-off bench, 2729624 |
| Unit throughput, cycles per vector x lanes | at most 16 | 4 x 4 = 16 | `signoff run --only bench`, 4105061 |
| Credit loop | credit within 4 cycles of the slot freeing | 2 register stages from the release state to `ss<p>_credit`, counted by the own check on a development netlist; asserted in vcq_rx in every bench run | ownchecks development run, bench 4105061 |
| Partition setup at SS, 888.9 ps, 5% OCV | 0 | -62.0 ps WNS, 60 endpoints (the select of the tail SRAMs' write data, open) | P4 sign-off, 0c1267b |
| Partition hold at FF | 0 | -0.7 ps on two page-buffer data inputs (open) | P4 sign-off, 0c1267b |
| Top setup at SS (clk_core, clk_noc) | 0 | not signed off: -633.6 ps after the clock tree in the flow's estimate (open) | U4 |
| Top hold at FF | 0 | not signed off: -5.1 ps after the clock tree, with 18,475 hold buffers (open) | U4 |
| Partition cells | about 27,000 (limit 54,000 synthesized, 81,000 by the size check) | 53,936 synthesized at 4 lanes; twice the estimate (open) | P4 sign-off size, 0c1267b |
| Top cells of its own | about 15,000, corrected to 24,000 (limit 30,000) | 29,427 synthesized | U4, 0c1267b |
| Partition utilization | 53% | 52.5% at floorplan, 53% after the tree and routing | P4, 2729624 |
| SLVT share | at most 28% of cells | partition 19.4% of logic cells at placement (flow count); 17.0% by the own check on a partition netlist after the tree; whole unit 15.4% on development netlists | P4, ownchecks development run |
| Clock-pin slew at TT | 60 ps (sign-off's ASAP7 bar) | 86 ps on 37 of 10,672 register clock pins (open) | P4 sign-off, 0c1267b |
| Static IR drop per rail, 1.25 x virus power | 1.2% (8.4 mV) per level | partition at virus power (52.2 mW at TT, SRAMs at the specification's estimate): VDD 4.55 mV (0.65%), VSS 4.84 mV (0.69%); top not run (open) | P4 sign-off, 0c1267b |
| DRC, LVS, antennas | clean | partition: DRC and LVS pass, ASAP7 has no antenna rules; top: not routed | P4 sign-off, 0c1267b, U4 |

`LANES` is 4: at 8 lanes the partition synthesized to 71,970 cells and at 4 lanes to 57,931 (53,936 now), so 4
is the accepted value nearest the plan's 27,000. Both are far above the estimate, which is an open item
below.

## Closed and open

Closed:
- Specification, interface manual, protocol model results and the review table in doc/. The specification's
  top-level tables follow the present top.
- Murphi message and pipeline models (`make model`, 7 min 47 s), which now follow the RTL's crossing handshake and
  decode order, with the cuts that doc/protocol_models.rst lists.
- Reference model and both testbenches; coverage in CI at both levels (partition 99.4% of lines and 99.2% of
  branches, top 99.6% and 99.2%); mutants 29 of 30 and 19 of 20 at the partition, 27 of 30 and 20 of 20 at the top.
- Scan: four chains in the partition and four of the top's own, stitched by location, none ending on a
  synchronizer's first stage; the scan shift simulation passes through all four chains of the routed partition.
- The partition from synthesis to a routed, filled GDS with no router violation; its timing views from the routed
  database, one corner a session.
- Four-state Icarus simulation at both levels (`make fourstate`): no control output is unknown after reset.
- The project's own sign-off scripts (`make own-checks`), each with a failing case (`make own-checks-fails`,
  `make fourstate-fails`, `make scan-shift-fails`, `make check-floorplan-fails`).

Open (each also in signoff/pending where a sign-off check covers it):
- The top is not routed (run U4). Its clock tree reaches the sub-stream edge registers about 270 ps after the
  partition registers they feed, which takes 18,475 hold buffers at FF and crowds the spine's middle. The edge
  registers need clock leaves of their own balanced to each partition's clock pin. No sign-off run, GDS, IR map,
  flat timing, port clock check or scan shift simulation exists for the top yet, and U4 used partition views
  written after the partition's clock tree, not the routed partition's.
- Partition setup at SS: -62.0 ps on 60 endpoints, all from `u_seq/rr_valid_q`, which selects the write data of
  both tail SRAMs through a buffered fan-out of 77 loads. The RTL change is a copy of the register beside each
  SRAM.
- Partition slew: 40 pins over the 320 ps limit at SS on the same nets, and clock-pin slew of 86 ps at TT on 37
  register pins against 60 ps.
- Partition hold at FF: -0.7 ps on two page-buffer data inputs. The ECO stage repairs setup, hold and slew in its
  own timing, but its detailed route ended with 735 violations, so the final layout is the routed one without it.
- The sign-off rtl check leaves 473 of 10,658 register next states of the partition unproved, because 63 RTL
  registers were merged or removed in synthesis; the final netlist passes every bench run and equals the
  synthesized one.
- The message model finds C8: a core reset in the first cycles after the crossing resumes from a NoC reset can
  race a synchronizer and send a stale write to AXI (Mombasa-VCQ protocol models, Counterexamples). The RTL fix
  and the bench run that covers it are not written, and neither is the run for C9.
- `forced_alloc` in the sequencer allocates a page-queue region without checking `alloc_ready`. No bench run reaches
  it (12 runs and 427 extra seeds), and nothing proves it unreachable.
- Surviving mutants with no test that catches them: at the top a constant in `vcq_fwht` (line 122) that gives the
  same value as saturation, the clear term of `a_fresh` in `vcq_stats`, which no legal sequence exercises, and a
  lost `out_valid` reset in `vcq_fwht_lane_stage`, flushed within 2 cycles of every legal reset; at the partition
  the `leftover_ok` condition of the copy writer, which only delays a read-back, and a mis-set `decode_wait`,
  which matters only for read-return words that no legal port stimulus sends.
- Cell counts: the partition is 2.0 times the plan's estimate, and the top 1.2 times its corrected estimate.
- The unit bench's reset_sweep, reset_core and bist_idle runs take 25,462, 21,199 and 22,447 clk_core cycles,
  over the 20,000 aimed at.
- The credit loop, SLVT share over the unit, flat timing and port clocks have been measured only on development
  netlists by the own scripts, which wait for the routed top.

## Use

The project needs the machine's EDA tools on PATH: `signoff` (the project's sign-off command; only its
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3, and KLayout's Python module (`$PYTHON_EXE`) for the GDS
stream and the layout pictures. `make model` also needs rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, both benches with coverage, mutants, the partition through scan stitching with its floorplan and chain check, and the early sign-off of both levels |
| `make part-gds part-final-views` | partition: synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing, fill, GDS and timing views in build/vcq_part |
| `make unit-gds` | the top from synthesis to GDS in build/vcq_unit, with the partition's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the four-state, scan shift and own checks with their failing cases |
| `make model` | both Murphi models |
| `make unit-tests` | the unit testbenches of single modules in tests/unit |

`.ci/run` runs `make ci`. build/ holds every result and is rebuilt from committed files; each stage is redone when
the content of its inputs changes.

The partition's figures come from the sign-off run of P4 on commit 0c1267b (RTL) with the flow of 2729624, the
top's from U4 with the flow of 3d770cd; each table row names its run.
