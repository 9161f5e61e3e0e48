Mombasa-VCQ specification
=========================

Mombasa-VCQ is the value-cache rotate-and-quantize unit of the accelerator, one unit per attention cluster. Each
new value vector of an attention head is rotated with a 128-point Walsh-Hadamard transform, quantized to
asymmetric 4-bit codes in groups of 32 channels by 8 tokens, and appended with its FP16 scales and minima to the
paged cache in HBM.

The unit ``vcq_unit`` contains eight copies of one hardened partition, ``vcq_part`` (``u_part0`` to ``u_part7``),
and a top level. A partition takes one sub-stream of the projection engine and serves two attention heads. The
top level holds the edge registers of the sub-streams, the in-band configuration, the write merge and read return
of a 512-bit AXI4 port on the NoC clock, and a JTAG port that runs March C- over all 32 SRAMs. The design is built
in ASAP7 for 1.125 GHz at the SS corner.

The ports, the header map, the arithmetic and the protocols are given in the interface manual and are not
repeated here.

Levels and clocks
-----------------

=============== ============== ==================================================================
Level           Module         Instances
=============== ============== ==================================================================
top             ``vcq_unit``   one per cluster
partition       ``vcq_part``   ``u_part0`` (west) to ``u_part7`` (east), hardened once, placed 8 times
=============== ============== ==================================================================

============= =========== ============= ==================== =============================================
Clock         Period      Frequency     Setup uncertainty    Use
============= =========== ============= ==================== =============================================
``clk_core``  888.889 ps  1.125 GHz     26.67 ps             partitions and the core side of the top
``clk_noc``   800 ps      1.25 GHz      24 ps                AXI side, asynchronous to the other clocks
``jtag_tck``  20 ns       50 MHz        600 ps               TAP, asynchronous to the other clocks
``clk_test``  5 ns        200 MHz       150 ps               all domains, in mode ``shift`` only
============= =========== ============= ==================== =============================================

Setup uncertainty is 3% of the period, and hold uncertainty is 8 ps on all clocks. The partition has one clock
port, ``clk``, whose clock is named ``clk_core`` in mode ``func`` and ``clk_test`` in mode ``shift``. The two
modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1).
There is no capture mode.

Timing is signed off at SS (0.63 V, 100 C) and FF, with hold checked at both, and power and IR drop at TT. Cells
and nets are derated by 5% early and late. The SRAM macros have only a typical view and are derated by 10%, and
any timing figure on a path through an SRAM is an estimate.

A ``vcq_clock_mux`` at the root of the core, NoC and TCK domains selects ``clk_test`` when ``test_mode`` is 1.
Its select is static in each mode, and the mux never switches with a clock running. Wide register banks are
clocked through ``vcq_clock_gate`` (the kit's ICG), with ``scan_en`` on its test enable. The clock tree of the
top is balanced to the insertion delay of the partitions as given by their timing views. The mean clock arrival
at the top's registers is then also near that at the partition registers.

Standard cells are ASAP7 7.5-track. At most 28% of the cells may be SLVT.

Clock distribution of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is a strip 1,491 um long and 63 um high under the partitions, and its clocks enter at x = 667 um, in the
pin group west of the AXI port. A stock tree over the strip clocked the top's registers between 876 and 1,105 ps
at SS, put clock gates 200 to 400 ps ahead of their registers and left 2,119 clock pins over the slew limit (run
U6). The core clock is therefore distributed by a trunk that is balanced by construction, and the tree builder is
used only below its taps, over regions small enough for one or two levels of buffers.

The core trunk starts at the output of the core clock mux and runs to the centre of the die (x = 745.5 um), in
the middle of the spine. From there it splits three times, each time into two branches of equal length, driver
and load: 369.8 um to x = 375.7 and 1,115.3 um, 184.9 um to x = 190.8, 560.6, 930.4 and 1,300.2 um, and 92.4 um to
the eight taps, each under the centre of a partition (the partitions stand on a pitch of 184.9 um). Every branch
of a level has the same buffers at the same spacing, at most 95 um apart, so that no trunk pin is above 40 ps of
slew at TT. The trunk nets are routed with the other clock nets on M4 to M7, under a non-default rule of twice the
minimum width and spacing, which halves their resistance per um. The repeaters stay 95 um apart until the routed
trunk's delay per um is measured.

The insertion delay at SS is budgeted by level as follows. The figures measured are those of run U7 after its
clock stage, on placement parasitics with the clock wires estimated on M5 (BUFx12 repeaters, 41 to 50 ps a
stage).

===================================== ================ ======================
Level                                 Budget at SS     Run U7, measured
===================================== ================ ======================
clock port to trunk root input        25 ps            25.1 ps
root buffer and the run to the centre 105 ps           101.1 ps
first split, 369.8 um, 4 repeaters    240 ps           237.1 to 239.4 ps
second split, 184.9 um, 2 repeaters   130 ps           125.4 to 126.3 ps
third split, 92.4 um, 1 repeater      65 ps            60.8 to 64.2 ps
tap to partition clock pin            50 ps            45 to 48 ps
partition, mean register latency      260 ps           257.0 ps (P5 views)
sum, partition registers              875 ps           851.5 to 861.1 ps
===================================== ================ ======================

The sum is read after the clock stage's repairs. The balance's target, taken before the chains, was 829.4 ps.
In run U8, with the trunk under its rule and the same placement parasitics, the trunk ran 37.6 ps to the root
buffer, 96.6 ps to the centre and 205.3, 109.3 and 54.5 ps through the three splits, and the partition pins came
at 512.6 ps. The global router's parasitics read the trunk stages at 44 to 73 ps, against 40 to 46 ps, so the
routed trunk's delay per um is still to be measured on extracted parasitics.
Every 100 ps of latency that two registers do not share costs about 10 ps of setup at SS through the 5%
derates, so the trunk's delay is the figure that the top's cross-region and port paths pay for. Region roots and
their trees lie below the taps and are padded to the target.

Each tap drives the clock pin of its partition, a root buffer for the region's registers and a root buffer for
the region's clock gates. Under one root the tree builder clocked the gates as late as the registers, so that
gated registers came 24 to 178 ps after the others (run U7), and a root of gates alone can be balanced for the
gate and its subtree. Region k holds every
clock sink of the top whose placed location lies in the x range of partition k, widened to the middle of the
channels beside it and, for the outer two, to the die edge. The mid-edge logic of the core clock is the
exception: the merge (``u_merge``), the core sides of the write, response, fetch and read FIFOs, the read
return (``u_rdret``), configuration (``u_cfg``), the link reset (``u_link``) and the BIST controller (``u_bist``)
are clocked from a region of their own. Its registers and its gates are each split into four groups by location,
and each group's root hangs from the tap nearest it, below all three levels of the trunk as every region's
roots do, with a balance chain of its own. In run U8 the mid-edge region hung from one node below the trunk's
centre, and 9 stages of chain, which are cell delay, stood for
the regions' two lower trunk levels, which are mostly wire. The balance held at SS, but at FF, with the derates,
a mid-edge register came 134 ps ahead of an edge register, and a mid-edge register was the reference of the
sub-stream port budgets. Under one node at the tap nearest the centre, one tree over all 704 registers of the
mid-edge arrived 350 ps below the tap, and the roots of its gates, up to 235 um from the node, set every region's
target at 880 ps (run U8b). One root over all 374 gates left a spread that took 2,599 chain stages in front of them (run
U8a, a trial of the clock stage on U7's placement). Membership goes
by instance name, and every copy of their clock gates belongs to it. Taken
into regions 2 to 5 by location, a path inside the merge that crossed the centre shared only the run from the
mux to the centre, and the derates acted on about 800 ps on each side (the merge's select paths at -156.9 and
-175.7 ps in run U7, inside +35.5 ps with ideal clocks in run U3). Those paths are now shortened in the RTL
instead (the merge's selects in address slices, and each port's target address registered ahead of the
selects), and a path
between two groups of the mid-edge region shares the trunk down to the node above both taps. The tree builder builds each
tree below each root, and the tree below each clock gate, from the region's sinks alone. A leaf whose clock pins
are over 60 ps of slew at SS (about 42 ps at TT) is split into two drivers on the same input.

A clock gate is split before the tree by the location of its registers, one copy for each group of at most 24
registers, groups never crossing a region, the enable and test enable shared. Every gate then sits one level
above registers that are close to it, and its clock arrives ahead of theirs only by its own delay and its small
subtree.

The partitions' registers are clocked at the clock pin's arrival plus the mean latency of their registers, which
the partition's timing views carry for each corner (257.0 ps at SS in the views of run P5), and the top's
registers at the tap plus the region tree. After the trees are built, a balance step reads at SS the mean arrival
of each region's ungated registers, each partition's registers, the latest gated registers under each root of
gates, and the NoC and TCK registers. The latest of these figures before any chain is the target, and a chain of
BUFx4 (25 to 35 ps a stage at SS) in front of each root and partition pin brings each to it within half a stage.
The last stage of each chain then takes the one of six buffers (BUFx2 and BUFx4 in three thresholds) that brings
its figure nearest the target, and each gate's registers are brought to the target by a chain in front of the
gate's clock pin. A chain longer than 40 stages stops the flow. The buffers and inverters of the tree are then
marked dont-touch, since the repairs that follow had swapped them to faster cells and taken out chain stages.
The balance runs at the clock tree stage and once more in the ECO, on sign-off's extraction of the routed
layout. After routing, the partitions' registers of run U8 spread from 778.7 to 893.9 ps at SS, which the clock
stage had balanced within 8 ps of 740.5 ps. The spread follows the trunk's branches (the western first split,
which crosses the crowded mid-edge, took 68 ps more than the eastern one), and the router's parasitics showed
only half of it. The ECO reads every root, partition pin and clock gate again at SS and FF, takes stages out of
its chain or adds them, and brings each to its domain's mean over the top's registers, choosing the change that
leaves the smaller of the two corners' errors. The NoC and TCK test-clock chains are set the same way against
the core's arrival in shift, in which U8's NoC registers came 193 ps and its TCK registers 155 ps early. In run U9
the ECO added 127 chain stages and took 61 out. The partitions' register means then lay within 28.8 ps of each
other at SS, and the 1,552 edge registers within 35.9 ps of the mean at SS and 28.2 ps at FF, at a mean of
942.3 ps at SS, 117 ps above U8's. The registers below one root of the mid-edge still spread by more than 100
ps, which the balance, reading roots and gates, does not see. The ECO therefore also reads each leaf of the tree
builder in the core domain, with the stages planned above it, and gives an early leaf up to three stages in
front of its input; a late leaf is left, since no stage can be taken out below a root. On U9's routed database,
with the root and gate changes counted, the 1,324 core leaves lie from -38.7 to +34.1 ps of the target at SS;
52 take one stage each, and the spread becomes -29.1 to +34.1 ps. A tree buffer that clocks registers may also
drive other leaves, so the leaves are decided from the root down and each decision counts into the stages above
the leaves below it; decided each on its own arrival, a child leaf took its parent's stage on top of its own
(run U16b).

The same balance runs a third time between the clock stage and the routing stage, on a global route of the
placed tree (the balance stage), since the ECO can take out only the stages that a root's chain holds. On U15's
databases the roots' means grew from the placement estimate to the global route by 75 to 132 ps in the
mid-edge groups and by 68 to 115 ps in the regions, and the latest mid-edge groups had none or one stage to lose.
The stage first splits the leaves over 60 ps of slew on that route, then brings every root, partition pin, gate
and early leaf to the core's mean by whole stages, and the routing stage starts again from its database. In run
U17 the roots' means and the partitions' figures lay from 911.0 to 942.4 ps against a target of 928.2 ps at SS.
The trunk's rule of double width and spacing is taken off with every other clock net's rule before routing, which
makes every register of the core 68 ps later than the clock stage's estimate, and the balance stage balances on
the trunk without it. A route with the rule kept on the trunk's nets alone (U17) was stopped before it showed
whether the router copes with it.

A leaf whose clock pins are over 60 ps of slew at SS gets a second driver on the same input, which takes the
farther half of its loads and stands at their middle; the first driver then moves to the middle of the loads it
keeps. Left where it stood, a lane gate's leaf drove its one register 72 um away after two splits (U9). Wire
buffers that the repair put on clock nets are split the same way when they drive a register's clock pin: one of
them drove the TAP's falling-edge TDO flop at 205 ps at TT in U9. In run U9b a clock gate, an ICGx1 that the repairs
may not size, drove a split leaf 19 fF away at 299 ps, 137 ps of delay, into the worst hold miss. The ECO can give
such gates an ICGx5; tried in the second pass of run U9c, after that pass's own leaf splits, it moved 58 gates'
registers earlier, and hold at SS went from -111.0 to -194.7 ps. It is left off.

The ECO times the nets it makes without extracted parasitics until its routes are estimated at the end, and
that estimate read U9b's worst setup path -61.5 ps where sign-off read -147.6 ps. A second pass of the ECO
therefore reads sign-off's extraction of the first pass's routed database and repairs slew, setup and hold on
it with the clock as it stands: no balance, no leaf split and no gate sizing, since a pass that edits the clock
times its own edits without parasitics again (U9c).

A repair that resizes a driver also times that driver's net without parasitics from then on, so the second pass
of run U18 read ``u_bist.hold`` into ``u_merge.ar_select`` at -0.7 ps after its repair, and sign-off read the
routed result at -50.1 ps, as before the pass. A third pass on sign-off's extraction of the second therefore
moves clock pins, which leaves every data net's extracted wires in place. A register whose input misses setup at
SS gets a chain of BUFx4 in front of its clock pin, of as many stages as the miss and a 10 ps margin need (32 ps
a stage on the capture's early side at SS), if the paths that it launches keep the added delay with that margin
and the hold checks at its data inputs keep it with 5 ps (35 ps a stage at SS and 17 ps at FF). Hold at a scan
input is left to the hold repair that follows, up to 60 ps at SS. A register that launches a missed output moves
up to two buffers up its tree, onto nets that buffers drive, if its inputs and the hold of its functional paths
allow the advance. In this pass
the output budgets are set as sign-off sets them, from each corner's mean arrival as a number: counted from the
register nearest the mean, as the flow counts them, they read ``axi_wdata`` 25 ps better than sign-off did on
U18. The pass then repairs as the second one does, but leaves the hold cells where the earlier passes put them.
In run U19 it put chains in front of 25 registers and moved one launching register, and sign-off then read setup
at -29.2 ps inside and -49.4 ps on the outputs (U18: -50.1 and -69.6 ps). One chain, placed at the first of two
registers far apart, drove 10.7 fF at 44.6 ps a stage at FF, where the pass had counted 17 ps since it times a new
net without its wire, and hold missed by 15.9 ps there, so a chain now serves only registers within 5 um of its
first one. The pass also puts delay cells (HB4xp67, about 83 ps each at SS) behind two inputs whose misses lie in
mode shift, which the flow does not time: two in front of ``jtag_trst_n``'s input buffer for the removal at the
TAP's falling-edge flops (-120.6 ps at SS in U19) and one in front of ``scan_in[35]``'s for the hold into the TAP's
error synchronizer (-18.6 ps).

Three more edits in the same pass act on what U19 left. First, before any clock moves, a run of buffers and
inverters on a missed path whose wire is at least 40 um longer than the straight way from the run's driver to a
later buffer of the run is cut short: that buffer takes its input from the driver, through a new INVx3 beside the
driver where the run inverts, and buffers left with no load are removed, if hold through the buffer keeps the
delay removed. In U19, ``u_axi_write.select[2]`` reached 30 of its write-data muxes through an inverter 91 um to
the west of the register and three buffers back east, 167 um of wire between two cells 16 um apart and 118 ps of
the path at SS. A register that drives a detour is not taken as its driver, since its output is weak. Second, a
register-to-register miss whose capture takes no chain has its launching register tried as a missed output's
is, up to two buffers up its tree: ``u_merge.attribute_owner[4]`` launched the miss into ``g_port[7].ready``
on a clock 108 ps later than the capture's, and the capture could take no chain since the paths that it launches
had 60.3 ps. Third, a load within 3% of the slew limit, or over it, on a net of two loads gets a buffer halfway
from its driver, as a single load does after the repair: the repair judges a net with extracted wires on its
pins alone and never found ``wire54253/A`` (323.6 ps at sign-off on U19).

A fourth pass reads sign-off's extraction of the third one's routed database and runs the third pass's edits and
repair again, without the delay cells of the shift inputs, which the third pass placed. Before them it makes hold
room for the chains: where a register's data input misses setup by no more than three stages can mend, and hold
there is short of the chain's delay with the margin, the worst hold path into it is walked back from the
register, and at the first cell input whose worst setup path keeps 120 ps at SS, an HB4xp67 goes in front of that
input alone; then the input is timed again, up to four cells a register. The target addresses' adders were the
case: in U21 ``u_merge.g_port[6].target_high[39]`` missed setup by 42.9 ps, and hold into it ran through the last
carry and sum cells from single offset bits (25.6 ps at FF against the 39 ps that two stages need). In U22 two
registers were moved onto a header gate's output, whose ICGx1 then drove 5.97 fF at 93.9 ps of slew, and the
registers left behind it came later than counted; a register now moves only onto a net that a buffer drives,
and part H may put five cells on a register (both first built in run U23).

The fourth pass first moves clock buffers off shared rails (part I). Two clock buffers share a rail where they
overlap in x in adjacent rows or abut in one row; where such a pair together drives 140 um of wire or more (the
half perimeters of their output nets), the one with the longer wire is moved 5 um along its row towards the
middle of its nets' pins, and the legalization places it on free sites there. The worst point of the top's IR
maps (U19 and U22, VDD 8.08 mV) is two BUFx12 of the trunk stacked in two rows, the first split's repeater
``clk_core_trunk_l1_4_1`` and the tap ``clk_core_trunk_l3_4_1``: the clock stage puts the trunk's odd levels in
one row pair, and a level-3 tap meets a level-1 repeater where their x coincide. On U22 the rule takes six pairs
(143 to 246 um of wire), which lie under four of the worst clock points of its maps (VDD 8.08, 7.57 and 6.92 mV,
VSS 5.99 mV). Tried on U22's final database, the six moved buffers were legalized within 0.8 um of their targets,
and none then shared a rail with another clock buffer under the rule. In run U23 the pass moved the same six, and
U24's maps read VDD 6.42 mV and VSS 6.41 mV, worst at region 4's leaf buffer and partition 4's gate-tree root. The
clock stage itself still places the trunk's levels 1 and 3 in one row pair; changing it takes a top run from the
clock stage.

A fifth pass reads sign-off's extraction of the fourth one's routed database and runs the fourth pass's edits and
repair again; then it reads the setup misses left at SS, up to 20 paths an endpoint, at registers, at clock gates'
enables and at outputs alike, and tries every register that launches one by part C's rule (part J). The third and
fourth passes take only the worst launcher of a capture that takes no chain, and no miss that ends at a clock
gate's enable: U23 left ``u_merge.attribute_owner[2]`` into ``g_port[7].ready`` at -19.1 ps after the fourth pass
had moved ``attribute_owner[1]``, and the read and AR FIFOs' entry-1 gate enables at -10.1 and -2.7 ps behind
``u_axi_read.r_id[0]`` and ``u_bist.hold``. In run U24 part J moved those two registers one buffer (27.2 and
41.3 ps) earlier, and sign-off then read setup inside at +0.7 ps at SS, two outputs at -0.6 ps and one scan input
at -5.4 ps of hold at FF, behind a chain stage that the pass had timed without its wire.

A sixth pass reads sign-off's extraction of the fifth one and only repairs, as the second pass does, with the
outputs' budgets set as sign-off sets them (the late side from the mean arrival at SS, the early side from the
mean at FF) and margins of 2 ps for setup and hold. Its setup repair sizes cells, swaps their threshold and swaps
pins, and inserts, removes and clones no cell: on U24's database the resizer's moves that build a net from the
global routes failed, buffering with RSZ-0074 on a net whose guides join all its loads and buffer removal with a
crash in its tree stitching. The hold repair keeps its buffers.

The NoC and TCK clocks each get a root buffer for their registers and one for their gates beside their mux, and a
tree by the builder over their registers, which lie between x = 456 and 1,000 um. In each domain a short chain
brings the earlier of its two roots to the later one. In mode ``shift`` all three muxes pass ``clk_test`` into the
same trees, and the NoC and TCK registers must then arrive with the core's. That delay is a chain on the input
of the NoC and TCK muxes that ``clk_test`` enters, which only the test clock passes. It stands after the gate
that ands ``clk_test`` with ``test_mode``, since synthesis shares that gate among the three muxes. In run U7 the chains stood after
the muxes (15 and 10 stages), so that in mode ``func`` the NoC registers came at about 830 ps and the AXI ports
paid about 80 ps to the derates on a clock that is asynchronous to the core. The balance reads the chain's
shift-mode figure as the arrival at the mux's test input plus the domain's func figure less the arrival at
its func input, and sets it against the core's figure taken the same way. The port budgets of the AXI and
JTAG ports count from their own domain's mean arrival in each mode. The TAP's registers on the falling edge of
TCK are counted by their insertion delay, as are the others.

================================== ============================== ==========================================
Figure                             Limit                          Budget in the plan
================================== ============================== ==========================================
clock pin slew                     60 ps, judged at TT            45 ps at TT on leaves, 40 ps on the trunk,
                                                                  reported at SS
port register skew, ``clk_core``   44.4 ps (5% of the period)     region means within 8.5 ps (half a stage)
                                                                  of the target, region trees within 30 ps
port register skew, ``clk_test``   250 ps (5% of the period)      NoC and TCK means within 50 ps of the core
clock gate ahead of its registers  none                           gate delay plus one buffer level, 60 ps
================================== ============================== ==========================================

The port registers of the top are the sub-stream edge registers, which are clocked without a gate, so the
balance reads the ungated registers. The chain in front of each gate brings its registers to the target as
well (from -14.4 to +22.8 ps of it in run U7).

The balance holds at one corner. At FF the partition views give 174.7 ps of insertion (0.64 of SS) and the top's
buffers scale by about the same ratio (0.63 in run U6). The chains are cell delay and the partition's insertion
includes wire delay, so the alignment at FF is measured, not assumed.

The sub-stream inputs count from the mean arrival. Up to run U9 the constraints took it through a reference
register, the one nearest the mean, whose clock path the timer derates like any other and does not credit back
where it shares the tree with the edge register (0.0 ps of pessimism removal on a path that shared 121 ps of
it). The 5% derates then acted on about 940 ps of insertion on each side, and in U9 no delay on the input could
meet setup at SS and hold at FF on 709 of the 1,544 inputs. Sign-off's constraints now take each corner's mean
arrival as a number (Timing budgets), so that the derates act on the edge register's own clock and on the
path inside. An edge register at the mean then needs about 30 ps of delay on its input at FF, against 5% of
the insertion delay on the capture side, the uncertainty and its hold time, and 5% come off its 310.9 ps setup
budget at SS. Hold is repaired at the top with SLVT hold cells (HB1xp67 to HB4xp67, which
the platform otherwise bars), since an SLVT cell's delay at SS is 1.65 times its delay at FF, against 1.76 for
LVT and 1.90 for RVT, and the repair may not take setup slack. Six RVT BUFx2 took 173 ps of the budget at SS on
one input (run U8a), and the SLVT cells cut the count of hold cells from 10,665 to 4,771 in a trial of the
repair alone on the tree of U8a. They
count towards the 28% SLVT share.

The trunk below the centre is not shared by paths between regions, such as those from the merge to the
assemblers under each partition. Below the common node such a path has the trunk's lower levels, a region chain
and a region tree on each side, and the 5% derates apply to them. In mode ``shift`` the paths from one domain to another,
which are asynchronous in ``func``, become paths on ``clk_test`` through different muxes and share nothing
below them. Both are measured as hold at FF and SS in each mode.


Partition
---------

The partition runs on ``clk`` with the synchronous, active-low ``rst_n``. Its sizing parameter ``LANES`` is the
number of rotation and quantizer lanes. The plan took 8 and accepted 4 to 8, and the partition is built with 4,
the accepted value nearest the plan's 27,000 cells. It synthesized to 71,970 cells at 8 lanes and to 57,931 at 4
lanes (runs P1 and P2, listed in Mombasa-VCQ runs). Only 8 and 4 elaborate, and other values stop elaboration. A
vector of 128 elements passes the datapath in ``SLOTS`` = 128 / ``LANES`` slots, 32 as built and 16 at 8 lanes.
Figures are given for 4 lanes, with the 8-lane figure beside them where the plan derived it. At 4 lanes the cell
count is still 2.1 times the estimate, and this is open (Size).

================= ================== ==========================================================================
Instance          Module             Function
================= ================== ==========================================================================
``u_rx``          ``vcq_rx``         input registers, 8-slot receive buffer, credit return, packet framing,
                                     BF16 to fixed point
``u_fwht``        ``vcq_fwht``       streaming Walsh-Hadamard transform, ``LANES`` elements a cycle
``u_stats``       ``vcq_stats``      minimum and maximum per channel group and head, FP16 scale and minimum,
                                     reciprocal
``u_quant``       ``vcq_quant``      ``LANES`` quantizer lanes, fixed latency, shared by both heads
``u_pack``        ``vcq_pack``       16 codes into a 64-bit code word
``u_seq``         ``vcq_seq``        prefill and decode control, tail schedule, fetches, configuration
                                     barrier, request port
``u_tail0``, 1    ``vcq_sram_tail``  fakeram7_64x256 holding the open token group of head 0 or 1
``u_page0``, 1    ``vcq_sram_page``  fakeram_256x64 holding the request queue of head 0 or 1
================= ================== ==========================================================================

Each SRAM wrapper contains the macro, named ``u_ram``, and its BIST collar. Both SRAMs are single-port and
read-first, with read data one cycle after the access. Their clock-to-output is about 220 ps before derating,
so read data is registered before any wide logic.

Datapath
~~~~~~~~

The receiver registers the input ports, writes each beat into a free slot and frees the slot when the beat has
streamed out. Beat 0 of a packet is offered to the sequencer, which takes configuration, end-of-sequence and
reserved beats in one cycle each. A data vector then streams out slot by slot as its beats arrive, converted to
16-bit fixed point with the exponent in its header. A beat is two slots as built and one at 8 lanes. Slot 0 of a
vector leaves the buffer in the cycle that the sequencer takes the vector, the later slots at most one a cycle,
and each slot reaches the rotation two cycles after it leaves. Beat 0 of the next packet is offered only after the
last slot of the vector has left.

As built the rotation has two stages inside a slot (strides of 1 and 2 elements) and five across slots (strides
of 1, 2, 4, 8 and 16 slots). At 8 lanes it has three and four. A cross-slot stage holds delay storage of the
length of its stride. The sum is exact and grows to 23 bits, and only the final shift by 4 with rounding and
saturation loses precision, which leaves the order of the butterflies free. The stages advance on idle cycles
with valid bits, and the last vector drains without further input. The latency from the last input slot of a
vector to its last output slot is at most 2 x ``SLOTS`` + 8 cycles, 72 as built and 40 at 8 lanes. The module
testbench ``vcq_fwht_tb`` (``make unit-tests``) measures 39 cycles at 4 lanes and 23 at 8 lanes.

A rotated token of head ``h`` is written to the tail SRAM of that head and accumulated in the statistics unit.
Tail word 8j + w holds channels 16w to 16w + 15 of token j, and one 256-bit word is written every 16 / ``LANES``
slots, four as built. The statistics unit accumulates from the rotation and, in decode, from the read return. It
gives the scale, minimum and reciprocal of a channel group at most 12 cycles after it is asked to finish the
group, and several groups of both heads may be in flight.

The quantizer reads values back from the tail SRAM and takes the parameters of the finished group. Its 16 x 14
multiply with rounding, shift and clamp is pipelined over about three stages. The packer gathers 16 codes into a
code word for the page buffer of the head.

Tail SRAM schedule
~~~~~~~~~~~~~~~~~~

The quantizer works token by token. Old token j of a finished group is read in the slot before new token j of
the same head is written at the same addresses, and tokens that no new token displaces are read in idle slots.
Old word 8j + w is read when slot 4w of new token j leaves the rotation, and word 8j + w is written when slot
4w + 3 leaves it (slots 2w and 2w + 1 at 8 lanes). Reads therefore stay ahead of writes. The rule holds for all
writes to a tail SRAM, those of read-return data included. A write to address ``a`` waits until the read-back of
the old group has passed ``a``.

The write data of a tail SRAM is a multiplexer of registers: the rotation output and its gather register, or the
registered read-return word. Its select is a register of its own for each SRAM, loaded from the read-return
port's valid and head in the cycle that the word arrives, and the word is written in the next cycle. The
select needs no term of the fetch state, because a read-return word only arrives while its head waits for a
fetch.

The rotation output cannot stall, so the sequencer takes a data vector of head ``h`` only when the schedule is
certain to hold for it:

* No read-back of head ``h`` would still be behind it.
* The previous vector of head ``h`` was taken at least 2 x ``SLOTS`` cycles earlier (64 as built), it has fully
  entered the rotation, and its last slot entered at least ``SLOTS`` - 2 cycles earlier (30 as built). Late beats
  of one vector therefore cannot bring the next vector of the head up behind it at the rotation output, where the
  next vector would need old words before the statistics of the group are final.
* No group of head ``h`` that ended with ``last`` or an end-of-sequence beat, and no decode group of head ``h``, is
  still waiting for its read-back or in it.

A leftover read needs a free tail SRAM, room in the quantizer feed and the final parameters of its group. It is
never issued in the cycle of a paired read, and only while the feed holds at most one word, counting a read in
flight. The feed holds three words, so a paired read in the next cycle always finds room and the quantizer
takes the words in order. This rule replaced the one that the first pipeline model found (Mombasa-VCQ protocol
models, Counterexamples, C6), and the present model checks it.

The statistics unit keeps one set of parameters per head. A group that ends while an older group of its head is
still being read back is therefore finalized one channel group at a time, each only after the read-back of the
older group has passed that channel group of its last token. The head is then cleared before the first slot of
its next group leaves the rotation. The two are at least ``SLOTS`` - 1 cycles apart (31 as built, 15 at 8
lanes), and the last read-back word, the finish requests of both heads and the clear take at most about 12 of
them at 8 lanes. The RTL asserts the clear at that slot, and the pipeline model could check the margin only with
a wider spacing than the design's (Mombasa-VCQ protocol models, Counterexamples, C9).

At full rate the next vector of a head leaves the rotation 2 x ``SLOTS`` cycles after the previous one began,
which is 32 cycles after its last slot as built and 16 at 8 lanes. The first read-back of a finished group needs
its scale and reciprocal, and these must be final within ``SLOTS`` cycles of the last rotated slot of the group.
The statistics unit gives them 12 cycles after the request, which leaves 20 cycles for the request itself as
built and 4 at 8 lanes.

A token takes the quantizer ``SLOTS`` cycles. With alternating heads each head finishes a token every 64 cycles
as built, the quantizer is busy in all cycles, and each tail SRAM is busy in a quarter of them (half at 8 lanes).
One read pass feeds both the quantizer and, for a partial group, the tail copy.

Request queues
~~~~~~~~~~~~~~

The page buffer of a head is a 256-word circular queue of request words in the form given by the interface
manual (Partition request and read-return ports). The codes of a token, the two scale words of a group and each
64 bytes of tail are one request each.

=========================== ============ ==================================================
Request                     Words        Per full token group of 8 tokens
=========================== ============ ==================================================
codes of one token          9            8 requests, 72 words
scale record of a group     3            1 request, 3 words
64 bytes of tail            9            none in prefill (4 per token of a partial group)
fetch of k tokens           1            none in prefill
configuration barrier       2            none
=========================== ============ ==================================================

The request port arbitrates between the two queues at request boundaries, and the ``rq_*`` outputs are registered.
Intake stops before a queue could overflow, and a full queue only waits for ``rq_ready``, which keeps back-pressure
from deadlocking the partition.

Decode
~~~~~~

A decode vector of head ``h`` at position ``k`` is taken only when all earlier work of head ``h`` has left the tail
SRAM. That work includes vectors of head ``h`` still in the rotation and statistics of head ``h`` not yet
finalized, besides groups waiting for their read-back. The vector is then rotated into the words of token ``k``
and accumulated in the statistics. Its tail slot address arrives only in beat 2, so for k > 0 the fetch of the
``k`` earlier tokens is queued when the last slot of the vector leaves the rotation. The returned words are
written into the tail SRAM and accumulated, the group is finished over k + 1 tokens and read back, and the codes,
the scale record and the tail of the new token are queued. A fetch that ends in error abandons the step, and
nothing of it is written.

While a step is in progress its head takes no further vector, and the stream stops at the next data vector of
that head or at a configuration packet. Packets of the other head go on. Each head can have one fetch
outstanding, so the fetches of the two heads may overlap.

The pipeline model checks this order cycle by cycle, with the fetches of both heads in progress at once
(Mombasa-VCQ protocol models, Pipeline model).

Configuration barrier
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is taken only when neither head has work from earlier tokens that is not yet queued. No
finished group may still be waiting for its read-back or in it, no decode step may be in progress, and no vector in
the rotation may end a group. A group whose last vector is still in the rotation is no longer open (interface
manual, Configuration), and its requests must enter the queues ahead of the barrier. An open prefill group is not
waited for, because it needs later beats, and it takes the new values. The barrier request then enters both queues
and is sent once, when it is at the front of both.

Top level
---------

=================== ========================== ============================================================
Unit                Module                     Function
=================== ========================== ============================================================
edge registers      ``vcq_edge`` x8            capture flops of ``ss<p>_*`` and the ``ss<p>_credit`` flop, in
                                               the spine under partition p
partition stages    ``vcq_part_stage`` x8      ``rst_core_n`` synchronizer, registered BIST hold, read-return
                                               valid, last and head flops, collar bus and fail-flag flops,
                                               in the spine under partition p
request stages      ``vcq_rq_stage`` x12       two-entry request buffer with registered readies, under
                                               partition p, and a second one (relay) halfway to the
                                               merge for partitions 0, 1, 6 and 7
read-return stages  ``vcq_rr_stage`` x2        read-return valids, last bits and data, one for each half of
                                               the spine
configuration       ``vcq_cfg``                attribute and address offset registers, AXI error counts
write merge         ``vcq_merge``              8 beat assemblers (``vcq_assembler``), write and fetch
                                               arbitration (``vcq_arbiter``), write fence
read return         ``vcq_rdret``              outstanding-fetch flags, R words broadcast to the partitions
AXI manager         ``vcq_axi_write``,         two-entry output buffers for AW with W and for AR, B with one
                    ``vcq_axi_read``           count of outstanding writes and a stale flag, and R with
                                               outstanding and stale bursts per ID, on ``clk_noc``
crossings           ``vcq_async_fifo`` x4,     write, response, fetch and read FIFOs, and the reset
                    ``vcq_link_reset``         handshake between the core and NoC sides
BIST                ``vcq_tap``,               IEEE 1149.1 TAP on ``jtag_tck``, March C- on ``clk_core``
                    ``vcq_bist``
=================== ========================== ============================================================

The edge registers hold only the capture flops on the input side and one flop driving ``ss<p>_credit``. They
drop ``ss<p>_valid`` while the core logic is in reset, and they are not pipelined further because of the credit
loop (Performance).

The request port of each partition feeds one beat assembler on the core side. A write never crosses a 64-byte
boundary, and an assembled write is one 512-bit beat with its data at byte lane ``AWADDR[5:0]`` and strobes for
its bytes. The AW fields (ID, address and attributes), 8 lane bits, one for each 64-bit word, and the 512 data
bits of a complete beat form one entry of the write FIFO. The NoC side turns each lane bit into 8 strobes.
Entries are taken round-robin from the assemblers, and AW and W leave the NoC side of the FIFO together. They are
therefore issued in one order, and W data cannot interleave. The eight assemblers hold about 4,600 flops.

=========== ============== ========= ======= ==================================================
FIFO        Direction      Entries   Bits    Entry
=========== ============== ========= ======= ==================================================
write       core to NoC    4         575     ID, address, attributes, lane bits, data
response    NoC to core    8         5       B ID and error
fetch       core to NoC    2         63      ID, address, burst length, attributes
read        NoC to core    2         518     R ID, error, last, data
=========== ============== ========= ======= ==================================================

The NoC side registers each B response as it arrives, decides in the next cycle whether to drop it, and pushes it
in the cycle after from a second register, so the response FIFO keeps two entries spare and takes a response while
at most 5 entries are in use. The read side raises ``axi_rready`` in the cycle after an R beat is first offered,
and the beat is written into the read FIFO in that cycle unless it is dropped. The write leaves the FIFO's write
pointer alone. Two cycles later a commit advances the pointer and so makes the beat visible to the core side, and
the ready stays low until then, so R takes a beat that it keeps in every third NoC cycle at most, and one that it
drops in every second. That is still faster than the read return passes beats on (one in four core cycles). The
write, the commit and the entry gates of the read FIFO are decided from the registered ready and R fields, not
from ``axi_rvalid``. The two registers of a response and
the two of a commit are cleared by the NoC reset, for the reason given in Resets.

Each port adds its offset to the upper 34 bits of its header address in a register of its own, the target
address, and the write and fetch selects read that register instead of an adder. A select comes two cycles after
the header at the earliest. While a beat or a fetch waits, the port's ready is low, so its header registers hold,
and its offset cannot change because only the port's own configuration writes it. ``vcq_merge`` asserts in
simulation that the register equals the sum of header address and offset in every cycle in which a select reads
it. On a copy of the RTL whose sum passes one more register, the assertion fails in 8 of the 12 unit runs, in
``vcq_unit_tb +test=config +seed=3`` at 1,006 ns on partition 4. The other four pass on that copy, because a
write's select comes at least three cycles after its header, and only a fetch's comes after two.

The clock gates of a port's header registers and of its eight lane words are each opened by a flop of their own,
which follows only the port's state. A lane gate is open in every cycle in which its word is awaited, whether or
not a word is offered, and the header gate whenever the header registers hold nothing, so these registers also
take idle words of the bus. A word taken without ``in_valid`` is overwritten by the real one before the lane
moves on, and the header registers are read only while a beat, a fetch or an attribute value waits in them. No
wire from a request stage then reaches a clock-gate enable. These gates see their clock about 150 ps before their
registers, and after the clock tree of run U10 the request stages reached the header gate enables with
-91.1 ps and the ready flops the lane gate enables with -99.0 ps at SS. The take logic of each port reads a copy
of the port's ready flop, so that the flop driving the spine drives nothing else.

The write fence keeps a counter for each of the 16 head queues. A counter is incremented when a write enters the
write FIFO and decremented by its B response. At the clear of a link round (Resets) it is loaded with the writes of
its queue that the write FIFO still holds, which are presented after the round, or with zero in a round that drops
them. A fetch
enters the fetch FIFO once the counter of its queue is zero and no earlier fetch of its queue is outstanding or
still to be ended in error. A request port holds either one beat or one waiting fetch and takes no further header
meanwhile, so a fetch never waits behind a write of its own partition in the assembler. A write of a queue waits
while a fetch of that queue is outstanding, so that the queue reaches AXI in order. A counter allows 31 writes in
flight.

The NoC side keeps one count of the writes outstanding for all IDs. When the crossings stop, all of them
are marked stale, their B responses are dropped, and no new write is issued until the last of them has been
answered. Reads are counted per ID, at most 3 bursts, and the bursts of an ID that were outstanding when the
crossings stopped are counted as stale and their R beats dropped. The bursts of one ID end in order, so the
stale ones are counted off first. Both counts take a request when it is popped from its FIFO, so a request that
waits in an output buffer already counts towards them.

R beats cross to ``clk_core`` through the read FIFO. A beat becomes two 256-bit words, bits 255:0 first, on one
broadcast bus with a valid for each partition. The read return plans a word from the head of the read FIFO in one
cycle and sends it in the next, so it delivers at most one word every other core cycle. The data flops of a
read-return stage are loaded only at the end of a cycle with a valid for their half of the spine, so each word
holds on the bus for two cycles. The partitions take the valid, last and head bits through one more flop in their
partition stage than the data, and a partition's ``rr_valid`` is high in the second of the two cycles. Inside the
partition ``rr_data`` reaches only the sequencer's read-return register (``rr_data_q``), whose clock gate opens on
``rr_valid``. An R error ends the fetch at once with ``rr_last`` and ``rr_valid`` low, and the rest of its burst
is dropped. The core side keeps an outstanding-fetch flag for each head queue, which is used when the crossings
stop (Resets).

The TAP and the BIST engine exchange the start bit and status through level synchronizers, and the fail flags
and the Gray-coded error counts reach the TCK domain through per-bit synchronizers. The BIST engine drives all
eight partitions at once through their collar ports and tests one of the four SRAM positions at a time. March C-
makes 10 accesses per word, and one background takes 10 x (2 x 64 + 2 x 256) = 6,400 accesses, about 5.7 us at
one access a cycle. The run on the final netlists of U6 and P6 took exactly 6,400 cycles from the first access to
the last.

The spine is about 1,514 um long, and merge, read return, FIFOs and BIST are placed at its centre. The request bus
of each partition passes a two-entry buffer near the partition, whose readies are flops. The four outer
partitions lie 400 to 700 um from the merge, more than the partition's 355.6 ps outside and one period after it
can cover, so their requests pass a second such buffer halfway, and take one cycle more to reach the merge. The
placement holds each request stage under its partition's request pins and each relay halfway to the middle of
the spine, where the placer had left the outer stages 350 to 400 um from their partitions (run U11). The read-return
broadcast passes one stage in each half of the spine and its controls pass the partition stage once more, and the
collar bus and the fail flags pass the partition stage. No top path then spans more than about half the spine in
one cycle, except the read-return data.

The read-return data is timed as a multicycle path of two cycles in mode ``func``, from the data flops of
``u_rr_west`` and ``u_rr_east`` through the ``rr_data`` pins of the partitions, with hold checked at the launch
edge. One cycle is not enough to reach the far partitions (run U8, setup -233.7 ps at SS from
``u_rr_east.data_n[23]`` to ``u_part7/rr_data[23]``). The second cycle is safe because each word holds for two
cycles and the only register that takes it is loaded at the end of the second.

``vcq_unit`` asserts the condition in simulation. Whenever a partition's ``rr_valid`` is high, the data on its
half of the bus must equal that of the cycle before. Eleven of the twelve unit runs carry read returns (all but
``virus``), and together they give the assertion 18,657 partition cycles with ``rr_valid`` high. The assertion
was run on a copy of the RTL whose partition stage passes the read-return controls without their flop, which
brings the valid in the same cycle as the data. It fails there in ``vcq_unit_tb +test=mixed +seed=2`` at
1,210 ns on partition 1, and with the error limit raised it fails in all 2,352 cycles of that run with
``rr_valid`` high. The bench's own checks pass on that copy, because the RTL has no wire delay, and only the
assertion sees the fault. The sign-off bench fails on the copy in every run that carries read returns.

AXI output buffers
~~~~~~~~~~~~~~~~~~

The fetch FIFO feeds AR, and the write FIFO feeds AW and W, through an output buffer of two entries each. The NoC
side pops its FIFO into the entry at the write index whenever an entry is free, and the entry at the read index is
presented on AXI. The handshake frees the presented entry at the clock edge and moves the read index to the other
entry. A free entry is known from the entry flags alone, so the pop, the FIFO's read pointer and the clock gate of
each entry depend only on flops. No input port reaches a clock-gate enable or a FIFO pointer in the same cycle.
A clock gate's clock arrives about 200 ps ahead of the registers behind it, and the 440 ps that the ready inputs
leave inside cannot cover that. In run U7's setup report at the clock stage, ``axi_arready`` reached the enable
of the AR output register's clock gate with -244.8 ps.

An entry popped into an empty buffer is presented in the next cycle, so the buffer adds no cycle of latency from
the FIFO to AXI. While the ready inputs stay high, one request leaves in every NoC cycle, and the second entry is
loaded while the first is presented. Under back-pressure the buffer holds two requests. AW and W of one write are
loaded into one entry and presented together. AW may be accepted before W or after it, and the read index moves
only once both have been accepted, so the next write waits for both.

The outputs are driven from the entry flops through a 2:1 mux on the registered read index. On the write side each
64-bit slice of W data, and the AW fields with the strobes, take their own copy of the read index, so that no
select net spans the 575 bits. The entries hold their values inverted, which synthesizes to fewer cells than
holding them as they are.

======================== ================== ========= ==========================================================
Register                 Module             Bits      Meaning
======================== ================== ========= ==========================================================
``g_entry[i].word``      ``vcq_axi_read``   2 x 63    fetch of entry i: ID, address, burst length, attributes
``g_entry[i].valid``     ``vcq_axi_read``   2         entry i holds a fetch not yet accepted on AR
``read_index``           ``vcq_axi_read``   1         entry presented on AR
``g_entry[i].word``      ``vcq_axi_write``  2 x 575   write of entry i: AW fields, lane bits and W data
``g_entry[i].aw_valid``  ``vcq_axi_write``  2         entry i holds an AW not yet accepted
``g_entry[i].w_valid``   ``vcq_axi_write``  2         entry i holds a W beat not yet accepted
``read_index``           ``vcq_axi_write``  1         entry presented on AW and W
``select``               ``vcq_axi_write``  9         copies of ``read_index`` for the output muxes
======================== ================== ========= ==========================================================

Each entry word is loaded through a clock gate of its own, whose enable is the pop while the write index points
at that entry. The flags, the read index and its copies are reset. When the NoC side stops for a core reset, an entry
that waits behind the presented one is dropped and its count taken back in the same cycle, as if the request had
stayed in the FIFO that the handshake then clears. The presented request is completed. A NoC reset clears the
entries' flags, and the requests in them are lost. No request is presented
for the first time later than the cycle after the NoC side stops, as the interface manual requires (Resets).
The unit bench reaches this case in ``reset_waiting`` (Verification), and ``make unit-tests`` covers it as well.
The read-return test holds AR through a core reset with a fetch waiting behind the presented one and checks that
the waiting fetch is never presented and that later fetches of its ID return their data. The write merge test
fails on any write from before a core reset that is presented later than one cycle after the NoC side stops.

Performance
-----------

Credit loop
~~~~~~~~~~~

A slot is out of use from the cycle it is freed until the beat that its credit allows has been written into it.

========================================================== ==========
Step                                                       Cycles
========================================================== ==========
slot freed, ``rx_credit`` flop in the partition            1
edge flop drives ``ss<p>_credit``                          1
engine turns the credit into a beat (at least)             1
edge capture flop                                          1
partition input register                                   1
buffer write                                               1
round trip                                                 6
========================================================== ==========

At 8 lanes a beat arrives in each cycle at full rate, and the receive buffer needs as many slots as the round
trip has cycles. The credit is at the edge after 2 cycles, against the 4 allowed by the credit rule of the interface
manual (Credits). The 8 slots cover a round trip of 8 cycles. This leaves 2 cycles either for the turnaround of
the engine or for a credit that uses its whole allowance, but not for both. A further register on the credit or
data path would need another slot, and the edge registers are therefore not pipelined further. As built a
partition takes a beat every second cycle at full rate, and the 8 slots then cover a round trip of 16 cycles.

Throughput
~~~~~~~~~~

As built the rotation takes one beat in two cycles. A partition accepts one vector per 32 cycles when the heads
alternate, and each head one vector per 64 cycles. The stream then carries one beat every second cycle per
partition, and the unit accepts one vector per 4 cycles (281.25 million vectors/s). At 8 lanes these rates
double. The locked goal is cycles per vector times lanes at most 128 for the partition and 16 for the unit, and
4 lanes meets it exactly (32 x 4 and 4 x 4).

A partition finishes one token group every 256 cycles, of each head in turn, and each head one every 512 cycles
(128 and 256 at 8 lanes). A word of the page buffer is written once and read once. The AXI time per group is
256 x 888.9 / 800 = 284.4 NoC cycles.

======================= ====================================== ================== ==================
Resource                Work per token group                   Load, 4 lanes      Load, 8 lanes
======================= ====================================== ================== ==================
tail SRAM (per head)    64 writes and 64 reads                 25%                50%
page buffer (per head)  75 words written and read, 150         29%                59%
quantizer (shared)      8 tokens x ``SLOTS`` cycles            100%               100%
request port            75 words                               29%                59%
merge input             8 x 75 words = 600 words               2.3 words a cycle  4.7 words a cycle
AXI AW, W and B         8 x 9 = 72 single-beat writes          25%                51%
======================= ====================================== ================== ==================

AR and R carry only decode fetches.

One head alone
~~~~~~~~~~~~~~

If one head sent a vector every 16 cycles at 8 lanes, its group would finish every 128 cycles. Its tail SRAM
would need 128 accesses in 128 cycles, with no cycle left for fetch returns, and its page buffer 150 accesses in
128 cycles, which a single port cannot give. The head alternation rule of the interface manual therefore takes
the vectors of one head no more often than once in 2 x ``SLOTS`` cycles, and one head alone runs at half rate,
paced by credits, with the loads of the table above. The rule is kept at 4 lanes, where it spaces the vectors
of one head at least 64 cycles apart.

Decode
~~~~~~

Decode has no throughput target. A step of head ``h`` at position ``k`` enters the rotation in ``SLOTS``
cycles, leaves it within 2 x ``SLOTS`` + 8 cycles of its last slot, and then queues its fetch, which waits for
the write fence of its queue. The fetch returns 8k words, one every other cycle from the unit, though the partition
can take one in every cycle. The statistics take up to 12 cycles, the read-back takes k + 1 tokens at ``SLOTS``
cycles each, and 9k + 48 words are queued. The latency of the NoC
and HBM comes on top. The other head streams on meanwhile.

End of a sequence
~~~~~~~~~~~~~~~~~

A sequence that ends with 7 open tokens is quantized and copied to its tail slot in one read pass of 7 tokens,
7 x 32 = 224 cycles as built and 112 at 8 lanes. The pass queues 7 code requests, the scale record and 28 tail
requests, 63 + 3 + 252 = 318 words. A page buffer holds 256 words, so at least 62 of them must be sent during
the pass, and the single port of the page buffer then needs at least 318 + 62 = 380 cycles. The page buffer,
not the quantizer, therefore bounds the cost of the pass at both lane counts. The head takes no vector until the
pass has ended.

Measured rates
~~~~~~~~~~~~~~

The figures below come from two sources. A smoke bench of the partition, which is not part of the repository,
holds ``rq_ready`` at 1. The partition and unit testbenches measure the rest, and their 8-lane figures were
taken before ``LANES`` was set to 4. In ``vcq_part_tb +test=decode`` each fetch is answered 10 to 18 cycles after
it is taken.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - Figure
     - 8 lanes
     - 4 lanes
     - Run
   * - cycles per vector, alternating heads, steady state
     - 16.000
     - 32.000
     - smoke bench
   * - cycles per vector, alternating heads, steady state
     - not recorded
     - 32.00
     - ``vcq_part_tb +test=virus``
   * - cycles per vector for the unit
     - not recorded
     - 4.000
     - ``vcq_unit_tb +test=virus``
   * - cycles per vector, one head
     - 32.000
     - 64.000
     - smoke bench
   * - cycles per vector, one head
     - not recorded
     - 64.00
     - ``vcq_part_tb +test=single_head``
   * - decode at k = 0, from beat 0 sent to the last request word accepted (cycles)
     - 176
     - 213
     - smoke bench
   * - decode at k = 7, the same, with a fetch latency of 20 cycles and one read-return word in every cycle
     - 395
     - 523
     - smoke bench
   * - decode at k = 0, last write after the last beat of the vector (cycles)
     - 219 to 229
     - 197 to 233
     - ``vcq_part_tb +test=decode``
   * - decode at k = 7, the same
     - not recorded
     - 700 to 745
     - ``vcq_part_tb +test=decode``
   * - end of a sequence with 7 open tokens, gap before the next vector of the head (cycles)
     - 464
     - 514
     - smoke bench
   * - end of a sequence with 7 open tokens, stall over the next 16 vectors (cycles)
     - 424
     - 697
     - ``vcq_part_tb +test=end_of_sequence``

The unit virus run also finds AXI W valid in 25.3% of the NoC cycles, as the table of loads predicts.

Floorplan
---------

Partition
~~~~~~~~~

The SRAMs lie in one row on the north edge, unrotated (R0 or MY), because their pins are M4 shapes along one side
that escape only sideways. From west to east the row holds a pin channel, ``u_tail0`` (R0, pins west),
``u_page0`` (MY, pins east), the centre pin channel, ``u_page1`` (R0, pins west), ``u_tail1`` (MY, pins east) and
a pin channel. A pin channel is at least 14 um wide, which gives its rows tap cells, and it holds the registers
and hold buffers of the SRAMs beside it. The logic of head 0 is placed on the west and that of head 1 on the
east, and the receiver and rotation along the south edge, where all signal pins are.

The row sets the least width of the core. The tail SRAM is 33.25 x 46.8 um and the page SRAM 16.72 x 42.0 um, and
the row needs 2 x 33.25 + 2 x 16.72 + 3 x 14 = 142 um plus the halos.

The plan's first estimate of the core was made from 27,000 cells of about 4,500 um2 and 2 x 33.25 x 46.8 + 2 x
16.72 x 42.0 = 4,517 um2 of SRAM. At 53% utilization the core was 9,017 / 0.53 = 17,013 um2, which at 1.2:1 is
143 x 119 um. The row with its halos took the width to about 145 um and the height to 117 um (1.24:1).

The floorplan script sizes the core in the same way from the netlist after the scan flop swap, with the tap cells
that the core will take. If the area is small, the width stays at that of the row and the height shrinks. In run P2
the cells take 9,187 um2 and the SRAMs 4,517 um2, and the script sets a core of 177.17 x 147.69 um (26,167 um2).
The partition with its 1.08 um margins is 179.334 x 149.850 um (1.2:1), at 52.4% utilization after the floorplan
and 53% placed. The row is about 150 um wide with its halos, and the spare width of the core is shared by the three
pin channels, which are 23.1 um wide.

Signals are routed on M1 to M6, and the supply pins are on M6.

Top
~~~

The eight partitions stand in a row, ``u_part0`` at the west, with channels of at most 10 um between them, above a
spine band that holds all top logic. Their origins lie on a 1.728 um grid, the least common multiple of the site
width and the M3, M5 and M7 pitches, so that their pins fall on the tracks of the top. The pitch of the row is the
largest multiple of the grid that keeps the channels within 10 um. All ports are on the south edge. The pins of
``ss<p>`` lie under partition p, where the lanes of the engine arrive, and the AXI port lies at mid-edge between
partitions 3 and 4, with the clocks, resets, JTAG and scan pins beside it.

The band is sized for the buses that run along it. Beside the centre, the request buses of four partitions
(4 x 70), the read-return broadcast (262), the BIST bus with the fail flags of four partitions (33) and the scan
connections (34) make about 610 signals, which a band of the plan's 45 um (937 M4 and 703 M6 tracks) would carry
in 37% of its horizontal tracks. The local wiring of the merge decides the height instead. At 167 rows (45.09 um)
global routing overflowed 4,844 times, almost all in a strip at x = 800 to 850 um inside the merge, at the east
end of the AXI pins, where every horizontal layer was full (run U5). The band is therefore 234 rows high
(63.18 um), which has 40% more horizontal tracks and routed globally with no overflow (run U6).

The plan's first estimate of the die was 1,280 x 175 um, from eight partitions of 145 um and seven channels of 10
um. The die as built follows from the size of the partition. For the partition of run P2 the pitch is 188.352 um,
the channels are 9.018 um and the end margins 10.368 um, and the row is 2 x 10.368 + 7 x 188.352 + 179.334 =
1,518.534 um long. The partitions sat at 50.112 um, the first grid line at least 2 um above the spine, and the die
was 1,518.534 x 202.230 um (run U2). For the partition of run P4 the die is 1,490.940 x 216.540 um with the band of
63.18 um (run U6). Run U1, made with the partition of an earlier 8-lane netlist, had a die of
1,559.2 x 205.7 um. Signals are routed on M1 to M7, and M8 and M9 carry power.

Size
~~~~

=================================== ==================== =============================== =======================
Item                                Plan's estimate      As built                        Specification's limit
=================================== ==================== =============================== =======================
partition cells                     27,000               54,334 (commit 94dcd42)          54,000
top cells, partitions excluded      15,000, then 24,000  29,389 (commit 94dcd42)          30,000
unit cells                          231,000              about 465,000 (8 x partition
                                                         plus top)
SRAMs                               32 (4 a partition)   32
partition core                      145 x 117 um         175.99 x 146.88 um die (P6)
die                                 1,280 x 175 um       1,490.940 x 216.540 um (run U6)
=================================== ==================== =============================== =======================

The requirements estimate 27,000 cells a partition and 15,000 for the top, about 231,000 in all. The design as
first synthesized at ``LANES = 4``, the parameter's floor, is about twice that: 53,940 cells a partition and
29,454 for the top. The planned sizes are corrected to it, 54,000 and 30,000 cells, with the sign-off size check
allowing 1.5 times each. The estimate for the top had already risen to about 24,000 cells with the beat
assemblers. The partition's outline is fixed by the same correction: 53% utilization of the frozen design gives a
die of 25,841 um2, and 26,400 um2 is allowed for changes after the freeze.

Power
-----

Grid
~~~~

The partition has M1 and M2 rails and M5 and M6 straps, with the M5 straps crossing the M4 supply pins of the
SRAMs, and its supply pins on M6. The top has M7 straps over the partitions, at most 10 um apart for each net,
joined to the M6 pins of the partitions, and M8 and M9 meshes. Bumps on a 50 um pitch cover the whole die, VDD
and VSS alternating in a checkerboard.

IR budget
~~~~~~~~~

The limit is 21 mV per rail (3% of 0.7 V) at 1.25 times the power-virus power. Static drop scales with current,
and at the virus power itself the limit is 21 / 1.25 = 16.8 mV. The drops of the two levels add, and the budget
is shared equally, 8.4 mV (1.2% of 0.7 V) in the partition and 8.4 mV at the top. Both levels are locked at
``ir_drop_pct = 1.2`` and analysed at the virus power.

The sources of the top are the bump sites on M9, and its drop runs from the bumps to the via sites of the
partitions and to the cells of the top. The sources of the partition are the M6-to-M7 via sites that the straps
of the top make. The drop along the M6 straps of the partition between two feeds is then counted in the
partition, where it arises, and the 10 um spacing of the M7 straps bounds that length.

Power virus
~~~~~~~~~~~

The virus is the ``virus`` run of the testbench at each level, under 20,000 cycles, and it is the power workload
at both levels. All sub-streams run full-rate prefill with alternating heads. The values are full-scale, with
their sign alternating each beat in each lane and pseudo-random magnitudes, so that no beat is the negation of
the last. An exact negation would cancel in the stride-8 stage and idle the adders. The run reports the toggle
rate at the adder outputs of the rotation, computed in the reference model. The SRAMs are accessed as often as
the function allows. As built that is about a quarter of all cycles for a tail SRAM and 29% for a page buffer,
half of what it was at 8 lanes.

The SRAM power is estimated at 3.5 mW for a 64x256 and 2.0 mW for a 256x64 at full access, 11 mW a partition and
88 mW for the unit. The Liberty of the SRAMs gives about 3.2 mW for each SRAM under the virus, whether it is
accessed or not (3.18 mW for ``u_tail0``, 3.25 mW for ``u_tail1`` and 3.18 mW for each page SRAM in run P5).
``power.macro_mw`` adds the whole estimate on top of that figure, so the virus power of the IR analysis holds
both: 6.7 mW for a tail SRAM and 5.2 mW for a page SRAM, 23.7 mW a partition against the estimate's 11 mW. The
sum is kept because it is the conservative one for IR drop. It puts 12.7 mW a partition, about a quarter of
the partition's 52.3 mW (run P5), above the estimate.

Hot spots, expected at the adder columns of the rotation beside their clock buffers, are cleared with added
straps, via arrays and spread clock buffers. The maps before and after are kept with the run records.

The hot spots of the signed-off partition (run P8) are listed below from sign-off's static solution at virus
power, each with the cells and straps under it, found in the final database. The worst two lie where the rows of
a pin channel end at an SRAM halo. The regular M5 set is not aligned to the channels, and at three of the four
channel edges that face an SRAM the strap of one or both rails falls inside the 2 um halo, clear of the rails.
The last cells of each row there are fed from one side only, over about 5.2 um of M2 rail, where a row elsewhere
is never more than 2.7 um from a strap. The grid script adds an M5 pair halfway into such a row end, and clock
buffers and clock gates keep two free sites on each side in detailed placement, so that they never abut. The
rotation's columns are the densest part of the partition (about 4 uW per um2 of cells in ``g_cross[3]``, twice
the mean), but the regular grid holds them to 2.1 mV. The buffers of the rotation's gated entry clocks are at most
1.6 mV, and the register tree's buffers among the columns at most 2.1 mV.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Place (x, y in um)
     - What lies under it
   * - VDD
     - 5.01 mV
     - east side of ``u_tail1``, first sites of the east pin channel (153.6, 114.2)
     - the gather clock gate ``u_seq/u_gather_gate/u_icg`` abutting its root buffer and a BUFx8 leaf buffer; the
       VDD strap at x = 152.7 lies in the halo, and the first one on the rails is at 158.1
   * - VDD
     - 4.78 mV
     - the same edge (153.4, 125.6)
     - BUFx6f buffers on the west tail SRAM's write data (``tail_wdata``), under the same gap
   * - VSS
     - 4.53 mV
     - north-west corner of the centre pin channel, beside ``u_page0`` (78.4, 143.6)
     - the quantizer's product registers (``u_quant/product_carry[2][10]``) under a leaf buffer and its split copy
       (26 uW together); the VSS strap at x = 76.9 lies in the halo, and the first one on the rails is at 82.3
   * - VSS
     - 3.41 mV
     - east side of ``u_tail1`` (153.3, 125.8)
     - the cells of the first VDD point, under the VSS gap at the same edge (straps at 152.5 and 157.9)
   * - VSS
     - 2.67 mV
     - west edge of the centre pin channel (77.3, 111.8)
     - BUFx3 buffers on the west tail SRAM's write data and two leaf buffers, under the same gap as the corner
   * - both
     - 2.48 to 2.95 mV
     - the supply pins of the four SRAMs, for example ``u_tail0`` (41.7, 122.4)
     - the SRAM itself (6.7 mW for a tail SRAM and 5.2 mW for a page SRAM), fed by the M5 straps over its M4 pins
   * - VDD
     - 2.51 mV
     - south edge under the read-return pins (123.1, 1.4)
     - the input buffers of ``rr_data`` and their hold buffers, packed into the bottom rows
   * - VDD, VSS
     - 2.01 mV, 2.07 mV
     - the rotation's ``g_cross[3]`` column (156.8, 38.1) and (155.7, 43.2)
     - a BUFx6f and a BUFx10 of the stage beside the root buffers of its gated entry clocks and three register
       leaf buffers

With the added M5 pairs and the spacing around clock cells, sign-off's solution of the routed partition (run
P10, at the same virus power) takes each of these points down. The worst drop is then at the supply pins of
``u_tail0``, which the pairs do not reach, and the worst cell pin is the gather gate's spot.

.. list-table::
   :header-rows: 1

   * - Place (x, y in um)
     - Rail
     - P8
     - P10
   * - east side of ``u_tail1`` (153.6, 114.2)
     - VDD
     - 5.01 mV
     - 2.71 mV
   * - the same edge (153.4, 125.6)
     - VDD
     - 4.78 mV
     - 2.24 mV
   * - north-west corner of the centre pin channel (78.4, 143.6)
     - VSS
     - 4.53 mV
     - 1.49 mV
   * - east side of ``u_tail1`` (153.3, 125.8)
     - VSS
     - 3.41 mV
     - 1.47 mV
   * - west edge of the centre pin channel (77.3, 111.8)
     - VSS
     - 2.67 mV
     - 1.38 mV
   * - supply pins of ``u_tail0`` (41.7, 122.4)
     - VDD, VSS
     - 2.95 mV at most
     - 2.94 mV, 2.95 mV

The worst points of the top's maps at virus power are these, U25's from the layout whose slack and clocks close.

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - Drop
     - Place (x, y in um)
     - What lies under it
   * - U8
     - VDD
     - 6.58 mV
     - ``clk_core_trunk_l1_4_1`` (838, in the spine)
     - a first-split trunk buffer among the mid-edge logic
   * - U8
     - VSS
     - 6.41 mV
     - ``clk_core_trunk_l1_4_1`` (838, in the spine)
     - the same buffer
   * - U9
     - VDD
     - 7.05 mV
     - ``clkbuf_1_1__f_clk_core_region3`` (654.0, 36.5)
     - region 3's tree beside its tap, which also drives partition 3's pin and two mid-edge groups
   * - U9
     - VSS
     - 7.76 mV
     - ``clk_core_trunk_l3_3_1`` (653.5, 36.7)
     - the tap buffer of region 3
   * - U19
     - VDD
     - 8.10 mV
     - ``clk_core_trunk_l1_4_1`` and ``clk_core_trunk_l3_4_1`` (838.4, 37.0)
     - two BUFx12 of the core trunk side by side in one row among the mid-edge logic, a buffer of the first
       split and the tap under partition 4
   * - U19
     - VSS
     - 6.23 mV
     - the same two buffers (838.4, 37.3)
     - the same
   * - U22
     - VDD, VSS
     - 8.08 mV, 6.24 mV
     - the same two buffers (838.4, 37.0)
     - the same
   * - U25
     - VDD
     - 6.42 mV
     - beside ``clkbuf_leaf_7_clk_core_region4_net`` (839.5, 40.8)
     - a leaf buffer of region 4's tree in the row above the moved trunk tap
   * - U25
     - VSS
     - 6.41 mV
     - ``clkbuf_0_clk_core_gates4_net`` (841.2, 43.7)
     - the root buffer of partition 4's gate tree, two rows higher

The fourth ECO pass moves clock buffers off shared rails (part I of Clock distribution), which takes
``clk_core_trunk_l3_4_1`` 5 um away from the repeater below it. The worst drop per rail and level, before and after
the hot-spot work, at virus power:

========== ====== ======================== =========================
Level      Rail   Before                   After
========== ====== ======================== =========================
partition  VDD    5.01 mV (P8)             2.94 mV (P10 to P12)
partition  VSS    4.53 mV (P8)             2.95 mV (P10 to P12)
top        VDD    8.08 mV (U22)            6.42 mV (U24, U25)
top        VSS    6.24 mV (U22)            6.41 mV (U24, U25)
========== ====== ======================== =========================

The top's VSS point rose by 0.17 mV, since the worst points of both rails now lie in one group of clock buffers
north-east of the old spot, which part I left alone when the fifth pass ran it again. Both levels' drops are
within 8.4 mV (1.2%), and ``make ir-whole`` sums them to at most 6.37 mV of 21 mV at 1.25 times the virus power.

The sub-stream edge registers in the spine under each partition, read from U25's solution at their 1,552 cells,
drop at most 3.2 to 5.9 mV on VDD and 2.9 to 5.8 mV on VSS by partition. The worst, under partition 3 at
``g_spine[3].u_edge.rx_data[40]`` (654.9, 42.4 um), lies beside region 3's tap buffer. Every one is within the
level's 8.4 mV, so no strap was added over the edge rows.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers of the level, and clock insertion delay is not
part of them. In the top's sign-off constraints the mean of the session's corner is taken as a number, added to
each input delay and taken from each output delay, so that OCV falls on the level's own port register and the
path inside, and the outside delay carries the other side's own variation. The flow times both corners in one
session, where one number cannot serve both, and counts from the register nearest the mean at every corner,
whose derated clock path makes it ask more of the layout than sign-off does. The partition's constraints count
from that register too; its insertion is about 260 ps, and the derates on it cost about 26 ps.

======================================= ============ ============ ====================================================
Path                                    Outside      Inside       Inside covers
======================================= ============ ============ ====================================================
``ss<p>_valid``, ``_data``, ``_hdr``    578 ps       310.9 ps     pin to capture flop with setup
``ss<p>_credit``                        578 ps       310.9 ps     launch flop clock-to-output to pin
``axi_*``, each way                     360 ps       440 ps       as above, on ``clk_noc``
partition signal ports                  355.6 ps     533.3 ps     40% of the period outside, in the partition SDC
scan ports in ``shift``                 2,000 ps     3,000 ps     40% of ``clk_test`` outside
======================================= ============ ============ ====================================================

The sub-stream budget is 65% of the period outside, because the projection engine sits across the cluster, and
888.9 - 578 = 310.9 ps remain inside. After 26.67 ps of uncertainty and with 5% OCV, that is enough only for a
capture flop close above its pin. This is why the 1,536 stream and header bits are captured in the spine under
each partition. AXI has 800 - 360 = 440 ps inside. The inputs are taken as driven by BUFx4_ASAP7_75t_R, and each
output drives 5 fF. The JTAG ports are timed on ``jtag_tck``, with TDO launched on the falling edge, and their
delays are set in the constraints with their reasons. In mode ``shift`` every port keeps 40% of ``clk_test``
outside; ``jtag_tdo``, which carries no scan data there and changes on the falling edge, counts from the falling
edge a whole test period after it changes.

Inside the unit, the routes of the top to and from the partition pins must meet the 355.6 ps that the partition
leaves outside, and the read-return data into the partitions has one cycle more (Top level). The project's flat
timing script checks this. It reads the final netlists and parasitics of both levels and times ``func`` and
``shift`` at SS and FF.

Registers on port paths lie within 5% of the period or 30 ps of the mean clock arrival at the registers of their
level.

A path between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of 800 ps, the shorter of the
core and NoC periods, with ``set_false_path -hold``. The bound of the shorter period is used in both directions,
because a Gray pointer launched every 800 ps must settle before the next launch. The TCK crossings take the same
bound, and the reset inputs are bounded in the same form.

Resets
------

Each clock domain has its own reset pin, ``rst_core_n``, ``rst_noc_n`` and ``jtag_trst_n``. The core and NoC
resets are asserted asynchronously and released through ``vcq_reset_sync``, a two-stage synchronizer in their
domain. All other flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one, and only
control state is reset. ``jtag_trst_n`` resets the TAP and its data registers directly and asynchronously, with
no synchronizer, because the TAP must act on the first TCK edge after the release. They are asynchronously
reset flops (DFFASRHQNx1), outside the scan chains, and ``jtag_trst_n`` works with TCK stopped.

Each partition takes its synchronous ``rst_n`` from a partition stage of its own in the spine under it
(``vcq_part_stage``). The stage synchronizes ``rst_core_n`` and holds ``rst_n`` low while a registered copy of the
BIST hold is set. The edge registers and the request stage of the partition take the same ``rst_n``. The partition
leaves only 40% of the period outside for ``rst_n`` (Timing budgets), which a path from the centre of the spine cannot
meet. The eight stages are alike and are kept as modules of their own, so that synthesis does not merge them into one.
One cycle with ``rst_n`` low clears a partition.

The merge, the configuration registers, the read return with its stages and the core side of ``vcq_link_reset``
take ``func_rst_n``, which is the synchronized ``rst_core_n``, or the BIST hold, passed through one more two-stage
synchronizer (``u_func_reset_sync``). This logic therefore enters reset at one ``clk_core`` edge, the edge at which
the link stops, and none of its flops samples the asynchronous assertion.

The valid and ready outputs of the unit's AXI ports are gated by the synchronized NoC reset, which asserts at once.
A subordinate in reset drops ``axi_rvalid`` and ``axi_bvalid`` and may change every other R and B signal at the same
moment, which can be before the unit's own reset reaches its flops. An R beat or B response therefore reaches the
core side only two ``clk_noc`` edges after the edge that took it, through two flops that the NoC reset clears. A
reset that asserted before the taking edge has reached the second flop by the next edge, because every path from
``rst_noc_n`` is bounded to one ``clk_noc`` period (800 ps), so a beat or response that the subordinate withdrew is
never made visible. The functional constraints time that bound through the synchronizers' asynchronous clear,
which STA passes only with its clear arcs enabled. The core reset's bound ends at its synchronizers' reset pins,
whose clear arcs the constraints disable, since no register relies on when the core reset's assertion arrives
past them.

One domain alone
~~~~~~~~~~~~~~~~

What each reset clears and loses is listed in the interface manual (Resets). Across the clocks it works as
follows.

* Each crossing FIFO is cleared from either side, and each side takes the reset of the other through a
  synchronizer. The side in reset stops using the crossings, the other side stops reading and writing and
  acknowledges, and each side clears only its own pointers while the other side is stopped. A FIFO pointer is not
  reset by its domain's reset, only by the handshake. The response and read FIFOs are cleared in every round. The
  write and fetch FIFOs are cleared only in a round that follows a core reset (the drop flag below). After a NoC
  reset alone they keep their pointers, so the requests that the NoC side had not yet taken are presented after
  the round, in order, and only those in its output buffers are lost.
* One request and acknowledge handshake in ``vcq_link_reset`` serves all crossings. Its core side has the states
  below. The NoC side registers the request as seen through its synchronizer as its acknowledge, clears its pointers
  while the acknowledge is high, and runs again one cycle after the request, the acknowledge and its own request bit
  have all fallen. Each NoC reset sets a request bit for a round, which is cleared once the NoC side acknowledges a
  request after the reset. The core side takes ``rst_noc_n`` through a reset synchronizer of its own, which asserts at
  once and is followed by a two-stage synchronizer, and that request bit through a synchronizer.
* At the clear of the round, each fence counter is loaded with the writes of its queue that the write FIFO holds,
  and every outstanding fetch that is not still in the fetch FIFO is marked to end in error. In a round that drops
  the FIFOs' contents, the counters are loaded with zero and every outstanding fetch is marked. Both loads read the
  FIFOs through the core side's synchronized copies of the NoC read pointers. The request is held one edge after
  the acknowledge is seen, so the clear lasts two edges, and at the second of them a pointer bit that was one edge
  late through its synchronizer has arrived. The NoC side reads the FIFOs again no earlier than four ``clk_noc``
  edges after the core side leaves request, so the loads see the pointers at which it stopped. The read return ends
  the marked fetches at their partitions one at a time, with or without the crossings. Requests are assembled on
  the core side, and one that was half assembled is completed after the round. A write is one beat, and no write
  is cut. A write that the assembler holds through the round enters the write FIFO after it and is counted by the
  fence then, and its port takes no fetch while it holds the write.
* While the NoC side does not run, it marks the writes outstanding on AXI and the read bursts outstanding on each
  ID as stale and drops their responses (Top level). A write or fetch already presented on AXI is completed, and
  one that waits behind it in an output buffer is dropped.

=========== ======================================================================================================
Core state  Meaning
=========== ======================================================================================================
idle        The crossings are in use from the cycle after entry. The core side enters request when its logic is in
            reset (``rst_core_n`` or the BIST hold), while ``rst_noc_n`` is seen asserted, when the NoC request
            bit is seen, or while a drop is owed.
request     The request is high, and the core side stops using the crossings. While it sees the acknowledge it
            clears the read pointers of the response and read FIFOs, and with the drop flag also the write pointers
            of the write and fetch FIFOs. It enters release once it has seen the acknowledge at two edges and none
            of the reasons above is left.
release     The request is low, and the core side still does not use the crossings. It enters idle once it sees
            the acknowledge fall, or request if its logic is then in reset.
=========== ======================================================================================================

The core side runs again only in idle, after it has seen the acknowledge fall. The message model checks this
handshake (Mombasa-VCQ protocol models, Message model), and it found that a core side which used the crossings
again during release could be reset there while it still saw the acknowledge of the last round. It then cleared
its pointers at once, while the NoC side could already be running (Mombasa-VCQ protocol models, Counterexamples,
C8). The core side therefore leaves the crossings alone in release, and a core reset there waits in release until
the acknowledge is seen low before it enters request, so no clear acts on the acknowledge of an earlier round. The
NoC pointers are cleared before the acknowledge falls and cross through synchronizers of the same depth, so they
have settled in the core side's view by the time it runs.

Which rounds drop the contents of the write and fetch FIFOs is decided on the core side by two flags. A core reset
sets ``owed``. The drop flag is set from ``owed`` in idle and request, and it crosses to the NoC side through a
synchronizer like the request, where it qualifies the NoC side's clear of those two FIFOs. The drop flag falls at
the last edge of release, and ``owed`` falls with it when the round just ended dropped. A core reset in release
thus leaves the drop flag as it is for the round that is ending and is owed to the next round, which idle enters
at once. While ``owed`` is set the core side does not run, so it never runs between a core reset and the round
that drops what was queued before it, however short the reset. The drop flag rises only while the NoC side is
stopped or together with the request, and falls only after the acknowledge has fallen. A rise reaches the NoC side
through a synchronizer of the request's depth, at least one ``clk_core`` period before the request of that round
falls, so the NoC side clears with it at the last edge of its acknowledge at the latest.

The crossings are in use again at most 7.65 ns (8.6 ``clk_core`` cycles) after the core side enters release. The
NoC side sees the request fall within three ``clk_noc`` periods (2.40 ns) and drops its acknowledge at its next
edge (0.80 ns). The core side sees that within three ``clk_core`` periods (2.67 ns), enters idle at its next edge
and runs from the edge after (1.78 ns).

Minimum lengths
~~~~~~~~~~~~~~~

A level that crosses a two-stage synchronizer is seen within three periods of the receiving clock. Both resets reach
the core side of the crossings through such a synchronizer, so that its logic enters reset, and the link stops, at
one ``clk_core`` edge. The longest task of a reset is the handshake of the crossing FIFOs. The side in reset must
have cleared its pointers in a round that the other side acknowledged before the reset is released, and a NoC reset
must also last until the core side has seen its request bit. The FIFOs then resume a few cycles after the release,
and no port refuses a transfer meanwhile, because the FIFO simply looks full or empty until it resumes.

======================================================== ========================= =========================
Step                                                     ``rst_core_n`` alone      ``rst_noc_n`` alone
======================================================== ========================= =========================
core side sees the reset (three ``clk_core`` periods)    2.67 ns                   2.67 ns
core side enters request (one ``clk_core`` period)       0.89 ns                   0.89 ns
NoC side sees the request (three ``clk_noc`` periods)    2.40 ns                   2.40 ns
NoC side registers its acknowledge                       0.80 ns                   0.80 ns
NoC side clears its pointers                             within the next step      0.80 ns
core side sees the acknowledge (three periods)           2.67 ns
core side clears its pointers                            0.89 ns
handshake                                                10.32 ns                  7.56 ns
in periods of the clock of the reset                     11.6 ``clk_core``         9.5 ``clk_noc``
======================================================== ========================= =========================

A NoC reset that asserts while the core side is in release, or up to 2.67 ns before the core side enters release and
so before it has seen the reset, must first let the round in progress end. The NoC side sees the request fall (2.40
ns) and drops its acknowledge (0.80 ns), the core side sees that (2.67 ns) and enters idle and then request (1.78
ns), and the handshake above follows from the NoC side seeing the request. This takes up to 14.32 ns, 17.9
``clk_noc`` cycles, with the 2.67 ns, and it is the longest case. The request bit is seen by the core side within
0.80 + 2.67 = 3.47 ns, well inside it.

A core reset that asserts in release waits there for the round in progress to end and then enters request, which
takes up to the same 7.65 ns before the handshake above. The drop that it asks for is owed to that next round,
which drops the queued requests whether or not the reset has ended by then, and the core side does not run before
it. Meanwhile the NoC side may take requests kept through a round for a NoC reset alone, until it sees the new
request: three ``clk_core`` periods to see the reset, 3.20 ns for the NoC side to see the request fall and drop
its acknowledge, 2.67 ns to see that, 0.89 ns to enter request and 2.40 ns for the NoC side to see it, 11.82 ns in
all. It presents or drops each such request before the minimum length of 16 ``clk_core`` cycles (14.2 ns) has
passed, so none is presented for the first time after the reset ends.

The partitions, the spine stages and the fence counters clear within a few cycles of the synchronized reset, well
inside the handshake. Minimum lengths of 16 ``clk_core`` and 20 ``clk_noc`` cycles, with the other clock running,
leave 4.4 ``clk_core`` and 2.1 ``clk_noc`` cycles of margin.

``jtag_trst_n`` clears the TAP flops directly. It has only to exceed their minimum reset pulse width and the
spread of its net, a small fraction of a nanosecond. No handshake leaves the TCK domain on a TAP reset, because
the core side samples the BIST start bit as a level and a falling start bit does not stop a run. The length of
10 ns, half a TCK period, is a wide margin.

Credits after release
~~~~~~~~~~~~~~~~~~~~~

After ``rst_core_n`` is released, the first credit pulse reaches ``ss<p>_credit`` after at most three edges in
``vcq_reset_sync``, one for the ``rx_credit`` flop of the receiver and one for the edge flop, that is at the fifth
edge, and the eighth pulse follows at the twelfth (measured by the unit testbench's start-up run). This leaves
four cycles against the 16-cycle bound of the interface manual (Credits), so at most a few registers may stand on
the reset path between the synchronizer and the receiver.

Test
----

Mode ``shift`` is made by the clock muxes at the domain roots and by ``vcq_reset_sync``, which passes the reset
pin and holds its own stages in reset while ``test_mode`` is 1. Plain flops are replaced by their scan twins after
synthesis, so that placed timing includes them, and the chains are stitched in layout. The chains of a partition
are of about equal length, and a chain stays inside one clock domain. The asynchronously reset TAP flops are on
no chain.

In mode ``shift`` the case analysis holds ``scan_en``, and with it the SE pin of every scan flop, at 1, so each
scan flop takes SI and its D input is not sampled: the cell's function is SE ? SI : D, and the kit gives its D
checks under the condition !SE, besides an unconditional copy that the timer uses. With no capture mode, no D
input is sampled in ``shift``, and the shift constraints declare the D pins of those flops false paths, found from
the timer's constants. In run U9 these were 2,615 of the 2,649 hold misses in ``shift``, functional paths between
domains that are asynchronous in ``func`` and share only ``clk_test`` in ``shift`` (review row K21).

Hold is repaired at the top on the functional paths first and on the scan paths after them. The repair puts a
hold cell at the first driver on the path whose loads miss hold, and with the scan path repaired together with
the others its cells went where the flop's output also feeds logic: in run U9 three HB4xp67 (244 ps) on an
assembler's header register served its next scan flop and delayed the fetch arbitration too, the worst setup
path (-222.9 ps). Repaired last, a scan path's SI pin is the only load that still misses at that driver, and its
cells go on the branch to SI alone.

A BIST run sets a hold flag that only ``rst_core_n`` clears. The flag holds the merge and the read return in reset
and reaches each partition through the registered copy in its partition stage, and it keeps them in reset during the
run and after it. The engine must be held in reset during a run.

Verification
------------

Each level has a self-checking testbench, ``vcq_part_tb`` and ``vcq_unit_tb``, written from the interface
manual by someone other than the author of the RTL and checked bit-exactly against the reference model
``vcq_model_pkg``. A bench has a watchdog, judges no output before reset has acted, and has at most 12 runs of
under 40 s in all. Both SRAMs are simulated with the project's behavioural models, because the platform's 256x64
model ORs writes into the stored word and the 64x256 ships none.

The ``virus`` run of each bench is the sustained workload. It prints ``FIGURE cycles_per_vector`` (cycles per
accepted 128-element vector in steady state, for the partition or for the unit) and ``FIGURE lanes``, and it gives
the activity for power. The credit rules and the start-up rule of the engine are assertions in the engine models
of both benches, and the credit loop is also asserted in the receiver.

==================================== ==========================================================================
Partition run                        Contents
==================================== ==========================================================================
``vcq_part_tb +test=virus``          power virus, full-rate prefill with alternating heads
``+test=prefill+clear_margin``       alternating-head prefill over many groups, back-pressure and idle cycles,
                                     then (``clear_margin``) three groups of one head at its full rate beside
                                     the other head's read-back, in 8 rounds
``+test=single_head+forced_alloc``   one head back to back, its rate printed, then (``forced_alloc``) three
                                     full groups of each head at full rate, heads in step and half a group
                                     apart, with and without a late final beat, which fails unless a forced
                                     read starts a token of each head
``+test=decode``                     decode at each k on both heads, fetch latency printed, then an idle stream
``+test=switch``                     prefill ending with ``last`` mid-group, then decode steps that fetch its
                                     tail
``+test=config``                     configuration packets mid-stream, mid-group and behind a decode fetch
``+test=end_of_sequence``            end-of-sequence beat with 7 open tokens, its stall printed
``+test=arithmetic``                 constant groups, full-scale DC and alternating vectors, BF16 specials,
                                     exponent extremes
``+test=fetch_error``                a fetch ending in error, no write for its step
``+test=page_wrap``                  page queue wrap under heavy back-pressure
``+test=bist``                       collar ports, patterns, an injected stuck bit caught, clear
``+test=reset``                      ``rst_n`` low for one and several cycles in mid-traffic, an access in the
                                     first cycle after, random start state
==================================== ==========================================================================

================================================ ====================================================================
Unit run                                         Contents
================================================ ====================================================================
``vcq_unit_tb +test=virus``                      power virus on all partitions, no back-pressure
``+test=mixed``                                  prefill and decode on all partitions, back-pressure on the AXI
                                                 channels, random response order across IDs, then the round robin of
                                                 the fetches and of the writes
``+test=config``                                 attributes and address offsets mid-stream, mid-group and behind a
                                                 decode fetch
``+test=axi_error``                              SLVERR and DECERR on B and R, counts read over JTAG
``+test=bist_idle``                              BIST over JTAG while idle, passing and with an injected stuck bit
``+test=bist_traffic``                           BIST started in mid-traffic, then an ``rst_core_n`` pulse and fresh
                                                 traffic
``+test=startup``                                reset release orders that keep the start-up rule
``+test=reset_core``                             ``rst_core_n`` alone at its minimum length in mid-traffic
``+test=reset_noc+reset_stop+reset_rbeat``       ``rst_noc_n`` alone at its minimum length with a decode fetch
                                                 outstanding, then (``reset_stop``) 16 NoC resets at random points of
                                                 the core cycle while the merge grants the decode fetches of every
                                                 partition, each followed by a decode step on the cut head, with both
                                                 bench timing models on, then (``reset_rbeat``) 8 NoC resets inside
                                                 the ``clk_noc`` cycle in which ``axi_rready`` is high for the first
                                                 R beat of a decode fetch, at 8 points of that cycle and 8 phases of
                                                 the clocks, while every other head streams a prefill group
``+test=reset_jtag``                             ``jtag_trst_n`` with TCK stopped, during a BIST run
``+test=reset_sweep+reset_release``              each reset started in each cycle of a crossing transfer, then
                                                 (``reset_release``) ``rst_core_n`` in each cycle of the release
                                                 after a NoC reset, at 9 phases of ``clk_noc``, with writes of every
                                                 partition held at the merge
``+test=reset_all+reset_waiting+reset_assembly`` all resets together, from a random start state, then
                                                 (``reset_waiting``) core and NoC resets with requests waiting behind
                                                 the presented one on AR or AW, then (``reset_assembly``) 16 NoC
                                                 resets in 0.3 ns steps across the cycles in which the ninth write of
                                                 a two-token prefill group is assembled, granted and pushed into the
                                                 write FIFO
================================================ ====================================================================

A run may join several tests with ``+``, and they then follow one power-on. Because a bench has at most 12 runs,
``clear_margin`` runs after ``prefill``, ``forced_alloc`` after ``single_head``, ``reset_stop`` and ``reset_rbeat``
after ``reset_noc``, ``reset_release`` after ``reset_sweep``, and ``reset_waiting`` and ``reset_assembly`` after
``reset_all``.

Two checks of the partition bench go beyond bit-exact results. In ``+test=prefill`` the read-return port also
gives ``rr_last`` with ``rr_valid`` low, the end of a failed fetch, for a head with no fetch open, in 2% of the
cycles with no read return. The partition must ignore it, because only a head that has queued a fetch takes read
returns. ``+test=end_of_sequence`` ends with a full group of head 0 and a sequence of head 1 that ends with 7 open
tokens, both read back in idle slots. The read-back of head 0 has no tail copies, so it must not wait for the copy
writer, and its last write must come within 1,058 cycles of the stream being queued (1,035 as built).

Two checks at the end of ``+test=mixed`` judge the arbitration of the merge against the round-robin rules
(interface manual, Writes; Fetches and the write fence). In ``fetch_round_robin`` every head takes a decode step at
once behind a slow AR channel, and no partition may have its second fetch issued before every partition has had its
first. In ``write_round_robin`` every partition sends prefill writes while AW takes batches of 1 to 8 writes, the
size drawn at random, and holds for 200 cycles after each, far longer than a port takes to refill. When AW opens
again, every partition with writes left therefore has one waiting at the merge, behind the 6 writes that fill the
write FIFO and the AW output buffer. The writes issued after the hold, one for each write of the batch, follow those
6 on AW. Until each waiting partition has had one of them, no partition may have two, and the partition of the
last of the 6 must come after all the others.

Each reset run ends with an access in the first cycle after the release and with fresh traffic checked
bit-exactly. The AXI subordinate of the unit bench asserts the AXI4 rules that the design relies on (no
interleaved W, ``AWLEN`` = 0, ``WLAST``, stable payload, ``ARLEN``, no transfer during ``rst_noc_n``).
In ``reset_rbeat`` it acts as a subordinate reset with the unit may. At the assertion of ``rst_noc_n`` it drops
RVALID and drives the ID of a head in mid-group, other data and OKAY on R. No beat was transferred, so the cut
fetch must end in error at its partition with no write of its step, every prefill result must be exact, and a
further decode step on the cut head must complete.

``reset_assembly`` repeats each trial from the state and clock phase of an undisturbed one, in which AW is always
ready and B comes after 4 cycles, and judges each write of the group by the time at which the undisturbed trial
transferred it on AW. A write transferred before the assertion must come at the same time again. Only a write
transferred at most 4 ``clk_noc`` cycles after the assertion may be lost, because a write pushed into the write
FIFO just before the assertion passes the two synchronizer stages and the output stage and is transferred by the
fourth ``clk_noc`` edge after its push. Every other write was still at the merge, and it must be transferred
exactly once after the reset, with its data. The comparison needs repeatable timing, so the test fails when the
run has ``+sync_late`` or ``+stop_skew``.

The stream, request and write-fence protocols are model-checked in Murphi before their RTL, and ``make model`` runs
the models outside CI. The message model has one partition, two heads, credits, both queues, the configuration
barrier, the merge, the fence, fetch and read return, and the resets. The pipeline model follows the sequencer's tail
SRAM schedule, statistics requests and decode path cycle by cycle. Their sizes, what they leave out, what they found
and what had to be decided are given in Mombasa-VCQ protocol models, and each counterexample is a directed case in a
bench run. The message model remains the check of C8 itself (Mombasa-VCQ protocol models, Counterexamples, C8),
and the link test below checks its handshake rule in simulation.

Each level is signed off by the sign-off command. Scripts of the project cover the rest, namely a scan shift
simulation through all chains, a short four-state simulation in Icarus in which no control output is unknown
after reset, the flat timing script, the SLVT share, the floorplan figures, and the floorplan check in CI, which
holds the placed partition to its utilization, keep-outs, pin sides, macro orientations, chains and routing layers.

The floorplan figures run in ``make signoff`` on the partition's floorplan and final databases and on the top's
placed and final databases. They hold the partition's floorplan to its utilization, and the top to the targets of
its floorplan (Floorplan, Top), namely the row of partitions and its channels, the ports on the south edge, the
sub-stream pins under their partitions, the AXI pins at mid-edge and the routing layers. For the layers, the
routing limit that the database carries must be M7 for signals and no higher for clocks. No signal net may have a
wire or via on M8 or above, and every special net shape on M8 and M9 must belong to VDD or VSS, with both nets on
both layers. A via counts at its upper layer. Before routing there are no signal wires to judge, so at the placed
stage the script prints a note for them instead of a result, and they are judged on the final database.

Synchronizer timing
~~~~~~~~~~~~~~~~~~~

In simulation every synchronizer resolves at its second edge and the crossings have no delay. To reach the
other timings that the hardware allows, the testbench builds with the macro ``VCQ_SYNC_LATE``, which synthesis and
sign-off never set. The first stage of ``vcq_sync`` then takes its input through the bench model
``vcq_tb_sync_late``, and with ``+sync_late`` a change that comes less than 0.79 ns before an edge is missed by that
edge at random, one time in two, and taken at the next. This stands for a crossing delay of up to its 0.8 ns
maximum delay and for a first stage that resolves late. The window is shorter than both clock periods, so at most
one bit of a Gray pointer can be late at an edge. The unit runs ``+test=reset_sweep+reset_release`` and
``+test=reset_noc+reset_stop+reset_rbeat`` have the model on.

The same macro places the bench model ``vcq_tb_stop_skew`` between the link reset and its two users on the core
side. With ``+stop_skew`` a change of the stop (``core_run``) that does not come at a rising edge of ``clk_core``
reaches the merge or the read return, at random, only after the next edge, and the read return then takes a fetch
from the merge only while its own copy runs. This stands for the spread of the paths from an asynchronous change to
the flops that sample it. A change at an edge, which comes from a flop, reaches both at once. The unit run
``+test=reset_noc+reset_stop+reset_rbeat`` has the model on.

The crossing reset handshake is checked where its signals are ports, in the FIFO and link test of
``make unit-tests`` (``vcq_async_fifo_tb``). At every edge of either clock it asserts the rule of the handshake,
that the core side never runs while the NoC side acknowledges. The test runs once with 140 episodes at the
nominal clocks and 600 at random clock ratios, and once more with late synchronizers in 700 episodes at the
nominal clocks. Against the link reset as it was before C8 was fixed, the rule finds the early run of the core
side in release, while the unit run ``reset_release`` passes on both, because the bench sees only the ports:

=============================== ========================== ========================== ==========================
Link reset                      Nominal clocks             Random clock ratios        Late synchronizers
=============================== ========================== ========================== ==========================
before the fix of C8            passes, 0 edges            fails, 635 edges           fails, 218 edges in 217
                                                                                      of 700 episodes
as built                        passes                     passes                     passes
=============================== ========================== ========================== ==========================

None of these runs corrupted a FIFO entry. The cleared write pointer follows the request by one core cycle
through synchronizers of the same depth, and with every crossing within its maximum delay the NoC side sees the
request no later than the pointer, so the stale write of C8 was not reached in simulation.

Formal proof
~~~~~~~~~~~~

``forced_alloc`` in the sequencer allocates a page-queue region for the code request of a forced read without
checking ``alloc_ready``, because the rotation output cannot wait. ``make formal`` checks with SymbiYosys that
``alloc_ready`` is high in every cycle in which ``forced_alloc`` is, for both heads. It runs two proofs. The first
holds the rotation to a timing window, and the second proves the property on the sequencer with the rotation
replaced by that window.

Rotation window
^^^^^^^^^^^^^^^

The sequencer sees only when rotated slots leave ``vcq_fwht``. Their values and tags do not matter to it, because
it takes the head and token of every slot from its own descriptors (``rot_head`` feeds only an assertion of the
RTL). The age of a vector is the number of cycles since its last slot went in. The slots of every vector leave in
order, at most one a cycle, none before the age of 8 and the last by the age of 39, for every pattern of input
slots. The module ``seq_rotation_window`` tracks the ages of the vectors whose last slot has gone in and whose last
slot has not left, and the proof checks the rotation against it on ``vcq_fwht`` alone, with free input valid and
tag and the data tied off. Auxiliary assertions tie the window to the counters of the cross-slot stages:

* A stage either takes the second half of a block, with one sum sent for each slot that has come, or stores a
  first half while the differences of the last block drain one a cycle, at least as fast as new slots arrive.
* The one-hot read select of a stage equals its output count modulo the stride.
* The input count of each stage is the output count of the stage before it, less the slot in its output
  register, and the first stage counts the slots of the window.
* The slots inside the rotation, counted from the stage counters and valid bits, equal those that the window
  holds.

``abc pdr`` proves the window and these assertions in about 40 s. Both ends are reached. With a lower bound of 9
or an upper bound of 38 the search fails at step 41, which ``make formal-fails`` checks. The 39 cycles replace the
2 x ``SLOTS`` + 8 = 72 of Datapath as the bound that the sequencer proof uses, and the 39 cycles that
``vcq_fwht_tb`` measures are the worst case.

Sequencer model
^^^^^^^^^^^^^^^

The proof covers ``vcq_seq`` with the blocks inside it: both page queues (``vcq_queue``), the request port and the
quantizer feed. The statistics unit, the quantizer and the packer drive it as their RTL with their data tied to
zero, so that only their valid and tag paths remain. The rotation is ``seq_rotation_window`` with a free step, so a
slot leaves in any cycle in which its vector is at least 8 old, and it must leave when its vector could
otherwise not finish by 39. This covers every output timing of the rotation. The receiver, the SRAMs and the
partition ports are replaced by the assumptions below. Two reductions keep the model small, and neither removes a
behaviour. The clock gates become clock enables (``formalff -declockgate``), so that one clock steps the model.
The free space of both page queues (``unreserved`` and ``space_hold``) takes a free value in every cycle, which
covers every amount of back-pressure and leaves the request port and the reservation counters out of the proof.
The other assertions of the RTL are removed. With the invariants and their ghost registers the model has 625
flops, 42,657 AND nodes and 3,256 inputs, and the rotation model 122 flops and 2,595 AND nodes.

========================================= =========================================================================
Assumption                                Rule
========================================= =========================================================================
``rst_n`` low in the first cycle only     one cycle clears every control register (Resets), and registers with
                                          no reset start free
beat 0 of a packet offered only while no  the receiver (Datapath)
vector streams out, slot 0 in the cycle
of its take, later slots at most one a
cycle, each at the rotation two cycles
later
rotation slots leave within the window    proved on ``vcq_fwht`` (Rotation window)
packet fields, slot addresses, SRAM read  none, free in every cycle
data, scale words and ``rq_ready`` free
``rr_valid`` only for a head that waits   a read-return word only arrives while its head waits for a fetch (Tail
for its fetch and not in the cycle after  SRAM schedule), because the unit returns words only for a fetch it was
the fetch's ``rr_last``, ``rr_last``      sent and the last word or the error carries ``rr_last`` (interface
free                                      manual, Partition request and read-return ports)
``scan_en`` 0                             mode ``func``
========================================= =========================================================================

The read-return rule used to admit a word in the cycle after ``rr_last``, where ``decode_wait`` is still high. Such
a word sets ``acc_busy`` of a head whose decode step has just been abandoned, so the next group of that head would
start its accumulation unclean. The interface manual rules it out, and the proof now does too.

Invariants
^^^^^^^^^^

The property is not inductive on its own. Auxiliary assertions in ``seq_alloc_invariants``, bound to the internal
signals by hierarchical names, relate the state of the sequencer to that of the queues, the window and the
pipelines. Ghost counters in the same module hold the age of the last input and output slot of each head and the
gap between its last two vectors. Ghost registers tag each page-queue region, when it is allocated, with its
group, counted in releases of the head, and with the token that the read-back of that group has reached.

=============================== ==================================================================================
Group                           Contents
=============================== ==================================================================================
receiver and window             stream slot against the window's input count, at most two vectors in the window,
                                their ages at least 32 apart and each within 39 of finishing
descriptors                     count and pointers, the head count of each head against ``rot_count``, the front
                                registers equal the front entry, entering vectors in order, consecutive tokens
                                of a record, the last one the record's newest token, ``desc_first`` on token 0,
                                every entry on a live, unfinished record, a fetch only on a decode record
records                         ring of three per head, live flags, the newest open exactly when not closed,
                                every older record closed and reserved, token counts of full, partial and decode
                                groups, a finished record closed and never ahead of the oldest, a scaled one
                                finished, every record whose vectors have left accumulated (``acc_record``)
decode step                     a fetch or wait only for the one decode record, unfinished, with no read-back,
                                accumulating and busy
read-back                       ``read_ptr`` at most the oldest group's tokens, none before it is closed and
                                finished or while its own vectors rotate, and ahead of every token that the next
                                group has written, including the word of the front vector in progress
ages                            the input age of a head at least 30 plus ``since_take`` while it enters, the gap
                                between its last two vectors at least 63, its output age at least the age of its
                                oldest vector in the window plus 23, so at least 31 when a vector's first slot
                                leaves
page queues                     region count at most 4 and equal to the distance of the indices, every live
                                region of a request's size (1, 2, 3, 9 or 45 words), its fill count plus the
                                words still owed to it equal to that size, and no word owed to a region that is
                                not live
words owed                      code words of the token being read that are not yet read or are in the read
                                register, the feed, the quantizer or the packer (each counted at its last slot),
                                the pending header and configuration words, the scale writer's remaining steps,
                                and the tail-copy words of the token being read, the read register and the copy
                                writer
writers                         the scale and tail-copy writers within their steps and on the oldest group of
                                their head, finished and, for a tail copy, scaled and partial or decode, the
                                region of the token being read live and of its kind, tail-copy words owed only to
                                it, the header and configuration words owed to the newest region or to the one
                                before a newer scale record, and only the scale record allocated after the token
                                being read
word order                      word ends at least four stages apart in the quantizer and packer and none in the
                                stages that the front word of the feed has begun to fill, the words of each head
                                in the order of their regions and word indices from the read register to the
                                packer, those of the token being read below ``read_ptr``, and code words filling
                                regions in order
region owners                   every live region other than a configuration barrier owned by the oldest group or
                                the one released before it, never an older group's region after a newer one's,
                                the oldest group's being its fetch, its scale record (complete exactly when the
                                group is scaled) and the code requests of the token being read and the token
                                before it, or a complete one of the token before that, the released group's being
                                at most two, owing only words past the read register (or an abandoned fetch's
                                header), and live only while the next group's read-back has passed at most 7 words
timing                          the feed never overflows, its words of each head are ``read_ptr - sample_ptr`` and
                                belong to a finished group with ``params_ready``, finish requests counted through
                                the statistics pipeline per channel group with ``acc_busy``, no request left to
                                want for a group once all four are out, the oldest group
                                released before the first slot of the newest, its group finished before a newer
                                group's first slot, and the head clean at the first slot of a group
=============================== ==================================================================================

The invariants and the property are asserted together, and every one of them must be proved. None is assumed.

Result
^^^^^^

The proof has not decided. In ``make formal`` ``abc pdr`` ran to its limit of 3,000 s and reached frame 74 in its
longest pass without a trace, and the target fails. The target took 3,001 s after the rotation proof, which took
37 s. The model has 677 outputs, two for the property and 675 for the 174 invariant assertions, because an
assertion inside a loop over heads, regions, entries or stages gives one output for each index. ABC proved 86 of
them, neither of the property's, and all outputs of 25 assertions are among them. On the invariants as they stood
before the page-queue account (124 assertions, 317 outputs) the same limit gave frame 104 and 88 outputs, so the
account has not yet shortened the search.

Induction with ``smtbmc`` and Yices over 10 to 20 steps located the gaps that the page-queue rows now state. The
first counterexample to induction broke only the property, with four live regions in queue 0 whose sizes and fill
counts match no request of the sequencer. Once the fill counts were tied to the words owed, the counterexamples
showed a read-back running through a group that was not finished, a 45-word tail-copy region as the token region
of a full group, a scale writer still working for a group that had been released and a group finished while its
last vector was still in the descriptors. With the timing assertions below made assumptions they also showed a
code word of a newer token written ahead of an older one, a word in the quantizer that had not been read, a fetch
abandoned before its header was written and a released group's region allocated after one of the next group. Each
of these is excluded by a row above, asserted with the rest. None of the assertions fails within 70 steps of reset
(``abc bmc3``), so no invariant has been shown false on a real trace.

On the full set, induction over 8 steps fails at the timing row. In its counterexample head 1 holds three groups.
The oldest has been read back completely but not scaled, because the one scale writer served head 0 first, and it
is released in the cycle before the first slot of the newest group. The group between them then has all four
finish requests wanted and none issued, since they wait for the oldest group's scale, so that group is not
finished and the head is not clean at that slot. With the four timing assertions made assumptions, which was run
only to locate the gap, the proof is still undecided (``abc pdr`` at 2,400 s, 88 of 673 outputs, neither of the
property's). Induction over 12 steps with them assumed, and over 16 steps on the full set, gave no answer within
1,700 s and 1,500 s. Closing the timing row needs a bound on how long the scale writer, the quantizer feed and the
finish requests of both heads can hold back the release of the oldest group, against the 31 cycles of the window,
and that bound has not been written. The statistics control marks a group finished as the oldest record or the one
after it only, so it also relies on the oldest group being released before the newest one starts.

The window gives 31 cycles between the last slot of a head's vector and the first slot of its next vector, the
``SLOTS`` - 1 of Tail SRAM schedule. Within them the oldest group must be released and the next group finished,
and the bench measured at least 5 cycles to spare (below), so the timing row has little slack to be proved with.
A forced allocation needs a full group of eight tokens of its head ahead of the next group, so the first one lies
about 560 cycles after reset, and no bounded search reaches that depth. Until the proof decides, the assertions
of the RTL stand in for it in every bench run. ``vcq_seq`` asserts ``alloc_ready`` at every read start, and a
forced allocation is one, and ``vcq_queue`` asserts it at every allocation.

``make formal-fails`` searches the sequencer model to a depth of 80 steps (``abc bmc3``) on copies made in build/
whose sequencer reads back the group that it is writing and whose queue is never ready, and runs the window
proof with each bound one cycle narrower (Yices, 45 steps). It passes only when all three fail, which they do at
step 43 and at step 41 twice, in about 15 s, and it fails when either edit leaves its file unchanged.

The partition bench counts forced allocations in the tail SRAM model, as a read of word 0 of a token that the
rotation writes three cycles later, and prints the count of each head after every test. No run has counted one,
because the old group was final at least 8 cycles before the first slot of the next group and in that time the
quantizer feed always fell to one word, which lets a leftover read start the token, so the assertions above have
not yet checked a forced allocation and ``forced_alloc`` fails.

A search for a stimulus that forces a read found none. 8,101 runs of the partition bench with random stimulus
inside the interface manual's rules (both heads in full groups at lags of 0 to 7 tokens, late final beats of up
to 40 cycles, gaps before vectors, ``rq_ready`` high down to 30% of the cycles with stalls of up to 60 cycles,
short and partial groups, decode steps with failed fetches, configuration packets and varied read-return
latency) started about 409,000 tokens beside an older group, all bit-exact, with no forced allocation. The
leftover read came at least 5 cycles ahead of the first slot of the token in 273 of them and never later. For
token 0 of a group the margin is the time from the last forced read of the old group (slot 28) to the next
group's slot 0, at least 36 cycles, less the quantizer's three words, the 12 cycles to the final statistics,
the scale writes and the wait for the feed. For tokens 1 to 7 each token start is read one word early, 29 to 31
cycles ahead, and the feed would have to lag about 2 cycles more than that for a forced read, which only a wait
for group parameters with a word in the feed could cause, and none was seen. The case in which the other head's
finish requests and scale write take the same cycles was not measured, and it may cost 1 or 2 of the 5 cycles.
This is a measured margin, not a proof. The forced path, which skips the ``alloc_ready`` check, therefore runs in
no simulation of the design. On a copy of the sequencer that holds back the token-0 leftover read while a newer
group exists, the tail SRAM model counted 8 forced allocations on each head, matching a count taken from the RTL
signals, with ``alloc_ready`` high each time, so the count itself works.

Mutants
~~~~~~~

A mutant that survives the benches gets a test, or an argument that no sequence at the ports tells it from the
design. These have the argument:

* In ``vcq_fwht``, bit 2 of the constant ``3'b110`` in the test for saturation below the range (``below``) of the
  rounding. With the constant ``3'b010``, ``below`` is set where ``q[17:15]`` is 110, ``up`` is 1 and ``q[14:0]``
  is all ones, and the saturated value ``16'h8000`` equals the rounded ``16'h7fff + 1``. It is cleared where
  ``q[17:15]`` is 010 under the same conditions, and the rounded ``16'h7fff + 1`` equals the saturated value
  again. The two give the same output for all 2^20 values of ``q`` and ``up``.
* In ``vcq_stats``, the clear term of ``a_fresh`` (``c2_head == a2_head`` held at 0). It matters only when a
  clear and an accumulation of the same head are in stage 2 together. Both take two stages, and the sequencer
  clears a head only in a cycle with no accumulation of that head (``clr_go`` requires ``!acc_any``).
* In ``vcq_fwht_lane_stage``, the reset of ``out_valid``. The stage takes ``in_valid``, which is reset, at every
  edge, so it is cleared by the second cycle of a reset. At the top level the partitions take ``rst_n`` through
  their partition stages, which hold it low for at least 16 cycles.

The surviving mutants of the partition, the condition on ``leftover_copy`` in ``leftover_ok`` and a
``decode_wait`` set outside a fetch, are caught by the two checks of the partition bench above.

A mutant of ``vcq_arbiter`` that holds a term of ``any_below`` at 1 in the write arbiter gives the ports from that
index up a fixed priority over the rest, which breaks the round robin of the writes, and ``write_round_robin`` in
``+test=mixed`` catches it. With the term at index 3 held at 1, as the mutant has it, the run fails at 28,198 ns
on write 11 on AW, a second one of partition 3 after hold 1. On hand-made copies with the term held at each of the
indices 1 to 7, the run fails too, and on the index 3 copy it fails for seeds 2 to 9, while the unchanged RTL passes
for the same seeds. The top then catches 27 of 30 mutants and 20 of 20 control mutants, and the three survivors
are those argued above.
