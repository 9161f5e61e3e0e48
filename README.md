# Mombasa-VCQ

Mombasa-VCQ is the value-cache rotate-and-quantize unit of an LLM serving accelerator. Each new value vector of an
attention head is rotated by a 128-point Walsh-Hadamard transform, quantized to asymmetric 4-bit codes in groups
of 32 channels by 8 tokens, and appended with its FP16 scales and minima to the paged cache in HBM. The unit
`vcq_unit` holds eight copies of one hardened partition, `vcq_part` (two heads each, two tail SRAMs and two page
buffers), under a top level with the sub-stream edge registers, in-band configuration, an AXI4 512-bit write merge
and read return on the NoC clock, and a JTAG port that runs March C- over all 32 SRAMs. It is built in ASAP7 for
1.125 GHz at the SS corner.

![vcq_unit routed, run U25](runs/pictures/u25_unit_routed.png)

The picture, drawn by scripts/layout_picture.py from the final DEF of run U25, is the routed unit: the eight
partitions (grey) along the north, above the spine band with the top's logic, whose mid-edge part holds the
merge, the FIFOs and the AXI side under partitions 3 and 4; all signal pins are on the south edge.

The design is **not signed off**, and its present RTL has not been laid out: the crossing reset stop
(b967cf1), the TAP's update edge (5fd278a) and the crossings' handling of a NoC reset (a12daf0, f822057) changed
the top's RTL after U25 was built. U25 is the last finished top layout, and none of these four mends is in it.
The top is being built again from synthesis with them: run U29, from the head of main, is routed with no violation and has not yet been through its ECO passes,
finish or sign-off (below). The partition was: run P8, made by `make signoff-part`, gives SIGNOFF PASS with
30 checks. The current flow's build of it, with the hot-spot grid and a second ECO pass at a 20 ps setup margin
(P12), passes every sign-off check but the bench's `forced_alloc` test (setup +15.8 ps, hold +7.1 ps), so with
that test's rows in signoff/pending its verdict is SIGNOFF OPEN. The top, run U25, passes every check of
its own sign-off and is SIGNOFF OPEN only on the levels check, which reads the partition's open verdict
(`signoff run --record` from the checkout of 442699a, 30 checks passed). U25 is U18's layout (`make unit-gds` at
4f4f90c on P12's views) through six ECO passes, the third to fifth of which move clock pins, cut buffer detours
short, make hold room and move clock buffers off shared rails, and the sixth only repairs, each on sign-off's
extraction of the pass before. Setup passes at every corner (+2.7 ps inside and +1.1 ps on the outputs at SS),
hold passes in both modes (+1.2 ps at FF), the clocks check passes (clock-pin slew 50.9 ps, port-register skew
38.0 ps of 44.4 ps), no pin is over the slew limit, IR passes at VDD 6.42 mV (0.92%) and VSS 6.41 mV at virus
power, and LVS, DRC (660 of 3,300 windows, the command's draw), the logic checks, sdc, constrained and exceptions
pass. Of the project's own checks, the flat port-clock check misses by 0.7 ps (below). Before, U24 left outputs at
-0.6 ps and one scan input at -5.4 ps of hold, U22 setup at -37.8 ps inside, U19 -29.2 ps inside and -49.4 ps on 39
outputs (runs/u25_unit_eco6.rst, runs/u23_unit_eco5.rst, runs/u20_unit_eco.rst); the best top before U18 was U9d
(-106.6 ps). The open items below give each figure.

RTL freeze: the RTL was frozen at commit 0c1267b. Since then these changes have been made, each with its reason
in its commit: 9de443d lets the core side of the crossing reset run again only after it sees the acknowledge
fall, which closes counterexample C8 of the message model (Mombasa-VCQ protocol models, Counterexamples);
f31796e registers the write select of each tail SRAM, for P5's setup miss on that path; 94dcd42 removes
registers that synthesis found duplicate or constant, for the rtl check of P5; 42bca0c adds a simulation-only
model of late-resolving synchronizers to `vcq_sync`, compiled only under `VCQ_SYNC_LATE`, which no synthesis
reads; 5c763e1 gives the merge's grant registers one copy per slice of the address, for U8a's setup report on
the fetch select; 974c8ac puts a two-entry output buffer on AR and on AW with W, so that no AXI input reaches a
clock gate's enable or a FIFO pointer, for U7's setup report on `axi_arready`; 8ee2efe adds each port's offset
to its address ahead of the merge's selects, for U8's placement report on the same path; c634a8b reads each port's target address through a local variable
before indexing its bits, with the same logic, for the four-state check, which Icarus could not compile since
8ee2efe. de3243f adds a simulation-only assertion to `vcq_unit` (read-return data stable while a partition takes it);
b4a8f65 registers each port's target address (header address plus offset) ahead of the merge's selects, for
the setup reports of U9 and U10 on the offsets and header addresses into the FIFO words; bdd985c opens the
assemblers' header and lane gates from flops of their own, for the reports on the ready and the far request
stages into the gate enables; 5b2a754 gives the merge's queue lookups a copy of the header head and its
round-robin pointer a mask, for the reports on the header head into the selects; 31be16a gives the requests of
the four outer partitions a relay stage halfway to the merge, for the reports of U9d, U11 and U12 on the request
stages' paths to and from the partitions; 5fd278a loads the TAP's instruction and BIST_CTRL on the falling
edge of TCK in Update-IR and Update-DR, since a BIST start waited for the next rising edge (bench test
`bist_tck_stop`, which failed before); b967cf1 takes the link stop from a flop alone and gives the core side of
the crossings both resets through a two-stage synchronizer, since a NoC reset could lose a decode fetch and a core
reset could advance a write FIFO's pointer without its entry (bench test `reset_stop` with the simulation-only
stop-skew model, which failed before); a12daf0 commits an R beat or B response two NoC edges after it is taken,
through flops that the NoC reset clears, since a beat that the subordinate withdrew in reset was written and sent
to another partition (bench test `reset_rbeat`, which failed before), keeps the requests that the NoC side had not
taken through a round for a NoC reset alone, since a write granted in the edges before the core side stopped was
cleared with the FIFO (bench test `reset_assembly`, which failed before), and takes the reset off the BIST start's
path to the unreset pattern register; f822057 loads the fences and the kept fetches at the clear of the round,
since the message model found them loaded after the NoC side had restarted (counterexample C10); 7454310 changes
only a comment of `vcq_axi_read`, on the rate at which R beats are taken. A later RTL
change needs a reason from a report, a review or a failing test, given in its commit.

## Targets against results

Figures come from the runs listed in [runs/runs.rst](runs/runs.rst); each names its run. Sign-off figures are
those of `signoff run`, with its own extraction, each mode and corner in a session of its own. Any figure on a
path through an SRAM rests on its typical-only model, so it is an estimate.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition throughput, cycles per vector x lanes | at most 128 | 32 x 4 = 128 | P8 sign-off bench, 94dcd42 |
| Unit throughput, cycles per vector x lanes | at most 16 | 4 x 4 = 16 | U6 sign-off bench, f916571 |
| Credit loop | credit within 4 cycles of the slot freeing | 2 register stages from the slot release to `ss<p>_credit` in every partition, by the own check on the final netlists; asserted in vcq_rx in every bench run | U9 own checks |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, at P8; on the current flow (P12: the hot-spot grid built by `make`, second ECO pass at a 20 ps margin) every check passes but bench, coverage, mutants and gatesim, which are open on the `forced_alloc` test alone (SIGNOFF OPEN with the pending rows); P11: setup -4.3 ps on 2 endpoints; P10: setup -40.8 ps, hold -1.9 ps, one pin at 370.7 ps | P8 sign-off, flow 0f0bc49, RTL 94dcd42; P10, P11, P12 sign-off, flows 19cddac, 69cc02f, 4c8af0b |
| Partition setup at SS, 888.9 ps, 5% OCV | 0 | +15.8 ps at P12 (P8: +15.7 ps; P11: -4.3 ps) | P12, P8 sign-off |
| Partition hold at FF | 0 | +7.1 ps at P12 (P8: +2.0 ps) | P12, P8 sign-off |
| Partition rtl proof | every register and SRAM input | 10,591 of 10,591 registers, 680 of 680 SRAM inputs | P6 to P8 sign-off |
| Top setup at SS (clk_core, clk_noc) | 0 | +2.7 ps inside at U25 (34,856 endpoints), +1.1 ps on outputs (`axi_awaddr[38]` behind `u_axi_write.select[8]`); flat timing with P12 +1.1 ps (U24: +0.7 ps inside, -0.6 ps on 2 outputs; U22: -37.8 ps on 12 endpoints; U19: -29.2 ps and -49.4 ps on 39 outputs; U9d: -106.6 ps) | U25 sign-off, 442699a; U25 own check |
| Top hold | 0 | +1.2 ps at FF in mode func, +1.4 ps at FF in mode shift, +3.3 ps at SS; the TAP's `jtag_trst_n` removal passes (U24: -5.4 ps at FF on one scan input; U19: -15.9 ps at FF and removal -120.6 ps in shift) | U25 sign-off |
| Partition cells | 54,000 (the plan's size at 4 lanes; the requirement's estimate was 27,000); 1.5 times by the size check | 54,330 synthesized, 50,183 logic cells; size check passes | P6 sign-off size, 94dcd42 |
| Partition die | at most 26,400 um2 | 25,849 um2 (175.986 x 146.880 um) | P6 sign-off, 94dcd42 |
| Top cells of its own | 30,000 (the plan's size at 4 lanes; the requirement's estimate was 15,000) | 33,883 synthesized at the RTL of 31be16a with the relay stages, the eight partition instances among them (U13's and U15's synthesis; the size check passed on U11's 32,249 and on U8's 31,715, and has not run on U13's) | U13, U15 synthesis; U8 sign-off size |
| Partition utilization | 53% | 53.1% | P8 sign-off |
| SLVT share | at most 28% of cells | 17.8% in the partition, 17.0% of the top's own cells (4,895 of its 5,272 hold cells SLVT), 17.8% over the unit, by the own check on the final netlists | U9 own checks |
| Clock-pin slew at TT | 60 ps (sign-off's ASAP7 bar) | partition 43.6 ps; top 50.9 ps at U25 and U24, the clocks check passes (U22: 60.5 ps on 2 of 14,950 pins; U9c: 119.3 ps, 57 pins over) | P8, U25 sign-off |
| Port register skew, clk_core | 44.4 ps | partition 30.2 ps at SS; top 38.0 ps at SS on U25 from the top's own register mean (clk_noc 29.6 ps of 40 ps), every port-register item of sign-off's clocks check passes; the own flat check, which counts from the mean over every register with the partitions', reads 45.1 ps on 6 edge registers (open) | P8, U25 sign-off; U25 own check |
| Static IR drop per rail, 1.25 x virus power | 1.2% (8.4 mV) per level; 21 mV over both levels at 1.25 x | partition at virus power (51.9 mW at TT): VDD 5.01 mV (0.72%), VSS 4.53 mV (0.65%) at P8, VDD 2.94 mV (0.42%), VSS 2.95 mV (0.42%) with the hot-spot grid at P10 and P11; top at virus power: VDD 6.42 mV (0.92%), VSS 6.41 mV (0.92%) at U25 and U24, sign-off ir passes, worst at region 4's leaf buffer and partition 4's gate-tree root in the mid-edge logic (U22: 8.08 and 6.24 mV, worst at two core trunk buffers on one rail at (838.4, 37.0 um); U9: 7.05 and 7.76 mV); over both levels at 1.25 x, worst 6.37 mV (u_part5, VDD) by `make ir-whole` on U25 with P12 | P8, P10, U25, U22 sign-off; U25 own check |
| DRC, LVS, antennas | clean | partition: DRC and LVS pass; top: DRC (660 of 3,300 windows, the command's draw) and LVS pass on U25, U24, U22, U19 and U18; ASAP7 has no antenna rules | P12, U25 sign-off |

`LANES` is 4, the parameter's floor: at 8 lanes the partition synthesized to 71,970 cells and at 4 lanes to
57,931 (54,330 now). The planned sizes were corrected to the design as first synthesized at 4 lanes (54,000 and
30,000 cells), as the specification's size table says beside the requirement's estimates.

## Closed and open

Closed:
- On the RTL and its bench: a BIST start takes effect at the falling edge of TCK in Update-DR (5fd278a). With TCK
  stopped right after that edge, `bist_tck_stop` sees the run start, `done` 6,556 `clk_core` cycles after the
  edge and no request first presented more than 24 cycles after it but the one waiting write, and a start written
  in `rst_core_n` ignored; on the TAP before, 102 writes were presented after the 24 cycles and `done` came 8,603
  cycles after the edge.
- On the RTL and its bench: the link stop is a flop, and the core side of the crossings takes both resets through
  a two-stage synchronizer (b967cf1). `reset_noc+reset_stop` with the simulation-only stop-skew model, which lets
  an asynchronous change of the stop reach the merge and the read return one edge apart, passes (16 NoC resets in
  the grant window, 297 fetches on AR); before the change it failed at the third NoC reset with a fetch never
  ended. The minimum length of `rst_noc_n` is 20 `clk_noc` cycles (specification, Minimum lengths).
- On the RTL and its bench: at a NoC reset the NoC side loses only what it has taken, and nothing that the
  subordinate did not transfer reaches a partition (a12daf0, f822057). `reset_rbeat` (8 NoC resets inside the
  cycle in which `axi_rready` is high for an R beat, with the subordinate showing another ID and other data in
  reset) and `reset_assembly` (16 NoC resets at 0.3 ns steps across the assembly and grant of a write) pass; before
  the change the first failed in its first trial with read data for a queue with no fetch outstanding, and the
  second lost the group's ninth write in 8 of 16 trials, though undisturbed it reached AW 5.4 ns after the
  assertion. `reset_waiting`'s NoC rounds check the new rule: the presented request and the one behind it are
  lost, and the others are accepted once after the reset, in order. The message model follows these crossings and
  passes (15.4 million states); on a12daf0 alone it fails at C10 (Mombasa-VCQ protocol models, Counterexamples).
  `make unit-tests` passes with tests of the kept FIFOs, the drop flag and the loads.
- Specification, interface manual, protocol model results and the review table in doc/, with the top's clock
  distribution planned in the specification (Levels and clocks) and its reviews (rows K1 to K24).
- Murphi message and pipeline models (`make model`), which follow the RTL's crossing handshake, its release after
  C8's fix, and its decode order, with the cuts that doc/protocol_models.rst lists.
- Reference model and both testbenches; coverage in CI at both levels (partition 99.36% of lines and 99.17% of
  branches, top 99.62% and 99.23%); mutants 30 of 30 and 20 of 20 at the partition (P8 sign-off), 27 of 30 and 20
  of 20 at the top on the RTL with the registered target addresses and the merge's gate enables from flops. The
  write arbiter's mutant is caught by the unit bench's check of the write round robin, and the three survivors
  have a written reason in the specification (Verification, Mutants).
- The unit bench's `reset_waiting` stops the link while requests wait behind the presented one on AR and on AW
  with W. Its core-reset rounds failed on copies of the RTL before a12daf0 that keep or present a waiting request
  or do not take its count back. Its NoC rounds check the rule of a12daf0 and fail on the RTL before it, on a copy
  whose fences load zero and on one that drops the kept fetches.
- The crossing reset handshake is asserted in the FIFO and link test, with synchronizers that resolve one edge
  late at random (`make unit-tests`); it fails on the link reset before 9de443d (217 of 703 episodes) and passes
  now.
- The partition: run P8 (`make signoff-part`) gives SIGNOFF PASS with 30 checks: setup +15.7 ps at SS, hold
  +2.0 ps at FF, port skew 30.2 ps, no slew over the limit, static IR 0.72% and 0.65%, DRC, LVS, gatesim, rtl,
  equiv and mutants passing. The ECO's scripted buffer on the last long wire took the worst slew to 287.9 ps.
- No AXI input reaches a clock gate's enable or a FIFO pointer: AR and AW with W leave through two-entry output
  buffers (974c8ac), and the R beats are written from the registered ready.
- Scan: four chains in the partition and four of the top's own, stitched by location, none ending on a
  synchronizer's first stage; the scan shift simulation passes through all 36 chains of U6 with P5's partition.
- The top's clock distribution: trunk with its rule, regions, the mid-edge region by groups from the nearest
  taps, gate roots, balance chains in each domain and test-clock chains on the NoC and TCK muxes (runs U8a, U8
  and U8b), with hold repaired by SLVT hold cells that may not take setup slack (3,865 in U8, 10,448 in U7).
- The read-return data is timed as a two-cycle path into the partitions (the read return holds each word for two
  cycles and the partitions take it one flop later); vcq_unit asserts the condition in every bench run (18,657
  checked cycles over the unit bench), and a sign-off fault without the partition stage's flop fails the bench.
- The top's ECO balances every clock root, partition pin and clock gate again on sign-off's extraction of the
  routed layout at SS and FF, and the NoC and TCK test-clock chains against the core in shift (U9: 127 stages
  added, 61 taken out). U9's 1,552 edge registers lie within 35.9 ps of the mean at SS (limit 44.4 ps; U8: 641
  over), and the partitions' register means within 29 ps of each other (U8: 115 ps).
- The scan shift simulation passes through all 36 chains of U9 with P8's partition netlist, and the four-state
  check passes at both levels again.
- `make handoff` also writes the top's Liberty models at SS, TT and FF, checked against flat timing within
  2.0 ps on the setup, hold and late output arcs compared on U25 with P12 (the models have no early output arc,
  which reads 13.2 to 25.5 ps late; U19: 13.0 to 25.3 ps).
- The spine's top VSS rail joins the grid at every strap, and the power grid stage fails a rail with too few via
  stacks.
- The partition's IR hot spots at the SRAM halos are cleared by M5 pairs at the row ends and free sites beside
  the clock cells: on the routed partition (P10, P11, P12) sign-off's ir gives VDD 2.94 mV and VSS 2.95 mV at virus
  power, worst at `u_tail0`'s supply pins, and P8's worst cell points fall from 5.01 to 2.71 mV (VDD) and from
  4.53 to 1.49 mV (VSS); maps in runs/p10_partition.rst.
- The floorplan figures hold the top's placed and final databases to their targets, with its routing layers
  (signals up to M7, only VDD and VSS on M8 and M9), each with a failing case (`make own-floorplan-fails`).
- Hold is repaired at the top on the functional paths first and on the scan paths after them, so that a scan
  path's hold cells go on the branch to its SI pin alone (U9's worst setup path ran through three such cells).
- In shift the D inputs of the scan flops, which SE deselects there, are false paths, found from the timer's
  constants (2,615 of U9's 2,649 shift hold misses), and `jtag_tdo`, launched on the falling edge, counts from
  the falling edge a whole test period later; U9b has no such miss left.
- Sign-off's port budgets take each corner's mean clock arrival as a number (specification, Timing budgets), so
  that OCV is not charged on a reference register's clock path as well: on U9b no sub-stream input misses setup,
  and two miss hold at FF by 3.2 and 2.8 ps (U9: 669 setup and 705 hold misses).
- The top's slew, capacitance and fanout limits are met on U9d (sign-off electrical passes; U9b: 11 pins over
  320 ps), after the second ECO pass on sign-off's extraction.
- U9b's structure, equivalence, rtl and all gate-level runs pass, after the ECO's slew step was fixed to buffer
  loads only; the scan shift simulation passes through all 36 chains and the JTAG March C- BIST passes clean and
  with its five planted faults on U9b's netlist with P8's.
- The unit bench checks the write merge's round robin on AW (`write_round_robin`), which catches the write
  arbiter mutant that the merge change had left standing; top mutants 27 of 30 and 20 of 20.
- The top's shift-mode misses at the TAP are gone on U21, U22, U24 and U25: two HB4xp67 in front of `jtag_trst_n`'s input
  buffer and one in front of `scan_in[35]`'s (U19: removal -120.6 ps at SS, scan hold -18.6 ps).
- The AXI write data behind `u_axi_write.select[2]` meets its budget since the third ECO pass cuts buffer detours
  short (U19: -49.4 ps on 39 outputs through 167 um of wire between two cells 16 um apart; U22: one AW output at
  -7.7 ps behind `select[8]`).
- The top's slew, capacitance and fanout limits are met on U25 (worst 311.1 ps; U24 311.2 ps; U19 and U21 had pins at 325.5 and
  338.2 ps), and hold in mode func passes at every corner.
- The top's sign-off (U25, from 442699a): every check passes but levels, which reads the partition's open
  verdict. Setup +2.7 ps inside and +1.1 ps on the outputs at SS, hold +1.2 ps at FF in func and +1.4 ps in shift,
  after the fifth ECO pass moved every register that launched a remaining miss (part J) and a sixth pass that only
  sizes and swaps cells and adds hold buffers on sign-off's extraction (runs/u25_unit_eco6.rst).
- The top's IR hot spot at virus power, two core trunk buffers on one rail at (838.4, 37.0 um) (U22: VDD 8.08 mV of
  8.4), is cleared: the fourth ECO pass moves a clock buffer 5 um along its row where it shares a rail with
  another and the two drive 140 um of wire or more (part I, six buffers), and U24 and U25 read VDD 6.42 mV and VSS
  6.41 mV.
- IR hot spots, before and after, in the specification (Power, Hot spots): the partition's at the SRAM halos, cleared
  by M5 pairs at the row ends and free sites beside the clock cells (P8: VDD 5.01 mV, VSS 4.53 mV; P10 to P12:
  2.94 and 2.95 mV), and the top's two core trunk buffers on one rail at (838.4, 37.0 um), moved apart by part I
  of the fourth ECO pass (U22: VDD 8.08 mV, VSS 6.24 mV; U24 and U25: 6.42 and 6.41 mV, worst at region 4's leaf
  buffer and partition 4's gate-tree root); maps in runs/u25_unit_eco6.rst and runs/p10_partition.rst.
- The top's rows in runs/signoff.csv, from U25's sign-off (`--record`; U24's and U22's before).
- `make ir-whole` on U25's and P12's sign-off solutions: every rail of every partition within 21 mV at 1.25 times
  the virus power, worst 6.37 mV (`u_part5`, VDD); the top's own pins at 8.03 mV (VDD) at 1.25 times.
- On U25's and P12's final netlists the BIST (clean, checkerboard, planted faults) and the scan shift through 4
  and 36 chains pass, with their failing copies rejected, as on U24's, U22's and U19's (runs/u25_unit_eco6.rst).
- The hand-off set of both levels from U25's and P12's final databases (`make handoff` at 442699a), and
  doc/integration.rst brought to it: the models against flat timing within 2.0 ps, the ports, clocks, resets,
  test access, power pins and IR shares of the present layout.
- On U19's and P12's final netlists the JTAG March C- BIST passes clean, with the checkerboard background and
  with five planted faults (flags 80208401 as expected; `make bist-fails` fails as it should), and the scan
  shift simulation passes through the partition's 4 chains and the unit's 36 (runs/u18_unit_signoff.rst).
- The top's clocks check passes on U25 and U24: clock-pin slew 50.9 ps at worst (limit 60 ps) and every port-register
  skew item (U22: two clock pins at 60.5 ps behind a header gate, since a register moves only onto a net that a
  buffer drives; U9c: 57 pins over, clk_noc 41.0 ps of 40 ps).
- The JTAG March C- BIST on the final netlists of U6 and P6 over all 32 SRAMs (`make bist`): clean with two
  backgrounds, and with five planted stuck and coupling faults in five partitions, each reported over JTAG with
  its SRAM; 6,400 clk_core cycles a run (runs/bist_netlist.rst).
- Four-state Icarus simulation at both levels (`make fourstate`): no control output is unknown after reset.
- The partition's sign-off on the rebuilt P12 with the gate-level pending row narrowed to the `forced_alloc` run
  (`make signoff-part-run`, not recorded): gatesim judged all 24 items, 22 pass and the two of that run fail as
  the RTL run does; SIGNOFF OPEN with 26 checks passing and bench, coverage, mutants and gatesim open on their
  pending rows.
- The project's own sign-off scripts (`make own-checks`, `make ir-whole`), each with a failing case
  (`make own-checks-fails`, `make ir-whole-fails`, `make fourstate-fails`, `make scan-shift-fails`,
  `make check-floorplan-fails`), and `make handoff` for the hand-off views.

Open (each also in signoff/pending where a sign-off check covers it):
- The top with the crossing reset stop (b967cf1), the TAP's update edge (5fd278a) and the crossings' handling of
  a NoC reset (a12daf0, f822057) has not been laid out to the end or signed off at either level, nor run through
  the own checks. U27 (58dd596) reached detailed routing and U28 (573835e) its clock stages before their build
  folders were lost with a change of machine. U29, `make unit-gds` from synthesis at 7c5d11f on the same RTL and
  constraints as U28, was routed with no violation (37 minutes at 14 threads) and stopped there at the end of the
  session (runs/u29_unit_release.rst). After global routing its flow's view had setup at
  -120.5 ps (`g_spine[2].u_rq_stage.read_index` into port 2's assembler, launched 170 ps after the capture
  clock), hold at -44.1 ps and no overflow; the NoC reset's bound at `axi_arvalid` was -0.6 ps there, from -47.6
  ps at placement. Its seven ECO passes, finish, sign-off and own checks have not run. Until a layout of the
  present RTL is signed off, every top figure in this README is U25's, a layout of the RTL before those changes.
  P12's layout is now kept in the repository (release/vcq_part, `make part-release`), so that a new machine
  starts the top without rebuilding the partition (3.5 hours at its 6 threads), and U29's routed database is kept
  as release/vcq_unit (`make unit-checkpoint STAGE=routed`), from which `make unit-gds` runs the ECO passes on.
- The partition's release and the top's checkpoint stand for builds only while the stages repeat exactly at their
  pinned thread counts and the digest covers every input. The first is seen, not proven: P12 gave the same
  router result and sign-off figures in four builds, and U29's placement the same figures as U28's. The digest
  leaves out the make rules' own text, as the stages' digests do, so a change to a rule alone does not mark
  either stale. From a clean clone, the first ECO stage's rules were read with `make -n` and not run.
- The NoC side's commit of R beats and B responses relies on every path from `rst_noc_n` to the flops that it
  clears, through the reset synchronizer's clear arc, staying within one `clk_noc` period. Where it is checked:
  the functional constraints enable the asynchronous clear arcs (`sta_preset_clear_arcs_enabled`, with the core
  reset's 18 synchronizer flops excepted, since no register relies on when its assertion arrives past them), so
  the flow's repairs and sign-off's setup check at SS, TT and FF time the bound, and a miss fails sign-off's
  verdict; `reset_assertion` in the own flat timing at the same three corners names the worst path from each
  reset pin, fails unless `rst_noc_n` reaches the R and B commit registers, and fails on constraints without the
  setting (`make own-checks-fails`). Not yet checked on a routed layout: on a trial placement without repair,
  `rst_noc_n` missed by -83.7 ps at `axi_arvalid`, a path the flow already repaired before, and -558.7 ps on
  U27's bad netlist with 40 buffers in front of the R commit flop (runs/u28_unit_reset_bound.rst,
  runs/u27_unit_crossings.rst). Whether sign-off's reports show these paths is to be read on U28's sign-off.
- Core reset, a weakness found by reasoning and not analysed or tested: the partitions, their edge registers and
  their request stages and relays take `rst_n` from their partition stage, whose synchronizer passes the
  assertion of `rst_core_n` at once, while the merge takes `func_rst_n` two or three `clk_core` edges later. Their
  flops sample the asynchronous assertion, so for those edges the merge can take from a request stage whose flops
  were cleared at different edges. No bench test asserts `rst_core_n` inside a cycle at that point.
- Top, own checks (U25 with P12): the flat port-clock check counts the top's port registers from the mean over
  every `clk_core` register, the partitions' included (842.6 ps), and 6 edge registers are 45.1 ps early against
  44.4 ps (`g_spine[5].u_edge.rx_data[15]` at 797.5 ps). Sign-off, which counts from the top's own registers
  (835.3 ps), reads 38.0 ps. The flat mean is raised by partition 3, whose clock pin is reached 43 to 69 ps after
  the other seven's (625.5 ps at SS), as in U19: the balance stage put one BUFx4 in front of that pin for +8.1 ps on
  a global route, and routed it drives 10.5 fF and adds 77.3 ps; the ECO's balance walks a root's chain through
  `clock_delay_*` buffers alone, so it never takes out a stage that it added itself (`eco_clock_*`). A seventh ECO
  pass (e6ca350) takes such a stage out where a partition pin is more than 30 ps late; U26 (`make unit-gds` at
  e6ca350) took out `eco_clock_u_part3_1` and routed with no violation. U26 was not signed off or run through the
  own checks: its build folder was lost with a change of machine, and its RTL is older than b967cf1 and 5fd278a,
  so U27 takes its place (runs/u25_unit_eco6.rst). Flat timing in func at SS passes
  (setup +1.1 ps, hold +3.3 ps) and the credit loop is 2 stages in every partition. Flat output hold misses at
  FF for the same reason: -3.3 ps on 3 outputs in func (`ss2_credit`) and -11.2 ps on 25 in shift
  (`axi_wdata[188]`), against sign-off's +5.5 and +2.2 ps from the top's own mean. Shift at SS, the SLVT share
  (17.19% over the unit) and the floorplan figures pass (runs/u25_unit_eco6.rst). `make own-checks` had last run
  in full on U9.
- Top, weaknesses of the flow that built U25: the ECO passes time the nets of the cells they add without wires
  (U24's hold miss behind a new clock stage), part J repeats part C's rule in code of its own, the clock stage
  still places the trunk's levels 1 and 3 in one row pair and part I moves the buffers afterwards, and the
  sixth pass's setup repair may not buffer, remove buffers or clone, since the resizer failed on the fifth pass's
  global routes (RSZ-0074 on a net whose guides join all its loads, and a crash in Resizer::stitchTrees). The top
  reaches U25 only through six passes over four sessions; one `make unit-gds` from synthesis takes longer than a
  session.
  Earlier tops (U19, U18, U9b, U9d, U11e) are in their records.
- The merge RTL of baacd18 (registered target addresses, gate enables from flops, a head copy for the queue
  lookups), built by `make` as U11 and taken through detailed routing (0 violations) and the first ECO pass, then
  finished as U11e without the second pass, which would not have ended in this session: sign-off gives setup
  -195.2 ps at SS (a header address of port 4 into its target address, launched through the port's header gate,
  an ICGx1 driving 23.1 fF at 359 ps) and hold -218.2 ps at SS and -89.0 ps at FF (a scan path into port 0's
  header registers, whose ICGx1 drives 31.6 fF at 485 ps), and 357 pins over 320 ps of slew at SS (worst 522 ps
  below a lane gate). The leaf split puts its copies on the gates' output nets, and the ECO's gate upsizing has
  been off since U9c. The ECO's route held 1,636 violations (shorts and cut spacing in the merge) after pins
  without access made it route everything again twice; sign-off's routing check passes on U11e, and drc and
  lvs were not run on it. Its logic checks (size, design, structure, equivalence, rtl, crossings,
  placement, macros, routing, levels) pass, its clocks, sdc, constrained and exceptions checks did not finish
  in time and have no verdict, and the scan shift simulation (36 of 36 chains) and the JTAG BIST, clean and with its
  planted faults, pass on its netlist with P8's. runs/u11_unit_route.rst.
- The relay request stages (31be16a) have been built to global routing only (U13: setup -116.9 ps and hold
  -87.5 ps in the flow's view, no overflow, no request-stage path among the misses); they have not been routed or
  signed off. Trials that held only the stages or only the port ready flops in place failed at placement or
  global routing (U12a, U12). With the clock gates sized to their loads after the clock stage's leaf splits
  (U14, U13's placement) global routing gives -110.6 ps and -51.7 ps, and built by `make unit-gds` on P10's
  views (U15) -115.0 ps, TNS -18,924 ps and hold -44.7 ps, with no overflow. In both, every clk_core setup miss is
  launched in the mid-edge logic 130 to 200 ps after its capture: the clock stage balances the middle within
  22 ps of the regions on the placement estimate, and on the global route the middle's deeper trees come out
  about 180 ps later than the regions'. U15 was stopped before detailed routing, since the partition's views
  change with P11. The ECO's leaf split now takes a copy of a clock gate with a leaf that is the gate's only
  load (U11e's overloaded gates); no routed top has been through it yet. runs/u14_unit_gates_u15.rst.
- U9b's sign-off ran without drc, lvs, ir, power, grid, bench, coverage and mutants, and its clocks, sdc,
  constrained, exceptions, routing, macros, levels, goals and faults checks were lost when the machine's disk
  filled during the run. U9c's sign-off, from a checkout of its own commit, judges the same constraints: sdc
  (23 of 23), constrained (19 of 19) and exceptions (3 of 3) pass, with the port budgets as numbers and the shift
  constraints' deselected D inputs; clocks is open on clock-pin slew (57 pins over 60 ps at TT, worst 119.3 ps),
  on port-register skew on clk_noc (41.0 ps against 40 ps) and on the TDO flop in shift (269.8 ps against 250).
- `forced_alloc` in the sequencer never fires in any bench run, counted by the tail SRAM model (0 on both heads
  in every test, in about 900 further seeds and variants, and in 8,101 runs with random stimulus inside the
  interface rules, whose closest approach left 5 cycles; specification, Formal proof). The partition bench's `forced_alloc` test, which
  needs at least one on each head, fails, so the partition's bench and mutants are open (the test came after P8). The
  SymbiYosys proof (`make formal`) holds the rotation to a proven window of 8 to 39 cycles and checks the
  property on the sequencer with the rotation replaced by that window, beside 174 auxiliary assertions that include
  an account of the page-queue contents. It has not decided (`abc pdr` at its 3,000 s limit, frame 74, 86 of 677
  outputs proved, not the property's, with the release timing of the oldest group as the gap left) and fails;
  `make formal-fails` shows the property failing on a broken copy and the window failing one cycle narrower. The
  RTL assertion that stands in for the proof is vacuous for this case on every input the bench drives.
- C8's sign-off bench run with late synchronizers (`reset_sweep+reset_release +sync_late`) passes on the RTL before
  9de443d as well as now; only the FIFO and link test shows the old RTL failing.
- The top's clock, balanced on the placement estimate at the clock stage, moved by 68 to 132 ps from that
  estimate to the global route, the mid-edge groups the most, and the ECO could take out only the stages that a
  root's chain held. A balance stage between the clock stage and the routing stage now runs the ECO's balance on
  a global route (leaf splits, roots, gates, early leaves); with it U17 read -87.8 ps at global routing (U15
  -115.0 ps). U17's latest leaves were groups of an assembler's lane gate spread over about 140 um, and the clock
  stage now cuts every gate's registers to at most 24 within 40 um: U18a, a scratch run of U17's placement, read
  -81.3 ps and hold -33.1 ps at global routing, with the core's leaves from -42 to +40 ps of the target (U17 up
  to +87 ps) and a core target 85 ps lower at the clock stage. The ECO's leaf balance had decided a child leaf
  without its parent's stages; the leaves are now decided from the root down. The clock's non-default rule on
  the trunk's 26 nets (68 ps of insertion on U15's clock database) is taken off before routing as before: U17,
  which kept it, was stopped in detailed routing on a misread log (OpenROAD writes its log in blocks), so
  whether the router copes with it is not known. U18 (`make unit-gds` at 4f4f90c) routed in 40 minutes with no violation and is the base of U19 to U25 above. runs/u16_unit_balance.rst.
- A clean `make signoff` of both levels in one pass has not been run. Built by `make` with the hot-spot grid
  and the flow since P8 (P10), the partition failed sign-off on setup (-40.8 ps at SS on 37 endpoints, the
  sequencer's write selects into the west tail SRAM, after the ECO routed every net again), hold (-1.9 ps at
  FF on one scan input) and slew (one pin at 370.7 ps), besides the `forced_alloc` test. A second ECO pass that
  routes only the nets it touches (P11, runs/p10_partition.rst) left setup at -4.3 ps on 2 endpoints of the
  same selects; at a 20 ps setup margin in that pass (P12) setup is +15.8 ps and hold +7.1 ps, and only the
  `forced_alloc` rows stay open. Its router ended with 385 violations of its own (P11: 274), which sign-off's
  routing and drc checks do not find. Detailed routing, the ECOs
  and the finish of both levels take turns on one lock per machine (19cddac), since two of them side by side
  ran out of memory. The top's flow has seven ECO passes; U18 to U25 went through the first six by `make unit-gds`
  over four sessions, and a top run from synthesis takes longer than one. The top's rows in runs/signoff.csv come from U25:
  its record check will compare later runs with U25's figures, which its sign-off wrote (`--record`).
- The unit bench's reset_sweep, reset_core and bist_idle runs take more than the 20,000 clk_core cycles aimed at.
- Release 1.0 is not done: the partition's verdict is open (`forced_alloc`), so neither level can be signed off
  with `--release`, and no clean `make signoff` of both levels in one pass has run.
- The top's Liberty models, as `make handoff` writes them, have three clk_core tree-path values that match no
  clock pin: the falling-edge maximum reads 1,026.9 ps at SS and 762.6 ps at TT on U25's set, about half a period too high,
  and at FF the rising-edge minimum (485.3 ps) lies above the maximum (392.5 ps).

## Use

The project needs the machine's EDA tools on PATH: `signoff` (the project's sign-off command; only its
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3, and KLayout's Python module (`$PYTHON_EXE`) for the GDS
stream and the layout pictures. `make model` also needs rumur (`apt-get install rumur`), and `make formal`
SymbiYosys (`sby`) with ABC and Z3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, both benches with coverage, mutants, the partition through scan stitching with its floorplan and chain check, and the early sign-off of both levels |
| `make part-gds part-final-views` | partition: synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing, ECO on sign-off's parasitics, fill, GDS and timing views in build/vcq_part |
| `make unit-gds` | the top from synthesis to GDS in build/vcq_unit, with the partition's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the four-state, scan shift, whole IR drop and own checks with their failing cases |
| `make handoff` | the hand-off views of both levels into build/handoff |
| `make bist` | the JTAG March C- BIST on the final netlists, clean and with planted faults |
| `make formal` | the SymbiYosys proofs of the rotation window and of the sequencer's forced allocation (under an hour; undecided fails) |
| `make model` | both Murphi models |
| `make unit-tests` | the unit testbenches of single modules in tests/unit |
| `make part-release PART_RUN=P..` | packs the partition's layout files that the top, both sign-offs, the own checks and the hand-off read into release/vcq_part, with the digest of their inputs |
| `make unit-checkpoint STAGE=... UNIT_RUN=U..` | packs the top's result of one stage (placed to eco7) and the earlier files that later stages and sign-off read into release/vcq_unit, with the digest of the inputs up to it |
| `make part-release-state unit-checkpoint-state` | whether each is current for the checkout and machine, or the first input that differs |

`.ci/run` runs `make ci`. build/ holds every result and is rebuilt from committed files; each stage is redone when
the content of its inputs changes. The partition's release and the top's checkpoint are build products kept in
the repository, written by scripts/release.py: while the digest of a level's inputs (every source file that its
stages read, the variables that reach them, the tools' versions and the platform's file list) matches the one
recorded, make unpacks the files into build/ and checks their content in place of running the stages that made
them (`PART_FROM=release`, `UNIT_FROM=STAGE`); once any input differs, the stages run (`PART_FROM=build`,
`UNIT_FROM=build`, which can also be set by hand). They stand for a build because the stages repeat exactly at
their pinned thread counts. `make ci` always builds from the committed sources, and `make part-release-fails`,
in it, shows the state check failing on a changed variable and source and the unpacking failing on a changed
content.

The partition's figures come from the sign-off run of P8 (RTL of 94dcd42, the partition's files of commit 0f0bc49,
`make signoff-part` in build/vcq_part; runs/signoff.csv still holds P7's figures, within 2% of P8's) and, where
marked, from P12 (`make part-gds part-final-views` at 4c8af0b, signed off from the project's checkout; built a
fourth time at 8b005aa with the same sign-off figures and kept as release/vcq_part at 7c5d11f). The top's
come from U25 (`make unit-gds` at d93e719 on U24's fifth pass, built at 6e0915f on U23's fourth, built at aacc8cf
from U18's second pass, itself built at 4f4f90c on P12's views; `signoff run --record` from the checkout of
442699a), and where marked from U24, U22, U19 (signed off from 4f22690), U18, U9d, U11e, U9 or earlier runs; each table row names its run.
