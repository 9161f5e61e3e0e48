Top level after the ECO again, with scan hold repaired last and port budgets from the mean as a number (run U9b), and the top from synthesis to global routing (U10)
=====================================================================================================================================================================

U9b runs the ECO stage again on U9's routed database (U8b's clock stage and global route, detailed route, nets
renamed) and on the same sign-off extraction, at commit b03e876, then the finish and the stream by the stages'
recipes in a scratch folder. Against U9 it changes three things, each from a cause read in U9's reports:

* Hold is repaired on the functional paths first and on the scan paths after them (``hold_scan_last``). In U9,
  three HB4xp67 (244 ps at SS) stood on an assembler's header register ahead of both its next scan flop and the
  fetch arbitration, and made the worst setup path (-222.9 ps). The repair puts a cell at the first driver on
  the path whose loads miss hold and takes the best setup slack among those loads as its room; repaired last,
  an SI pin is the only load that still misses at that driver. The first pass took 718 hold cells and the
  second 294, ending at the same -65.3 ps in the flow's own view (sub-stream inputs, below).
* The shift constraints declare false the D inputs of the scan flops whose SE the case analysis holds at 1
  (13,920 pins), and give ``jtag_tdo`` a whole test period from the falling edge it changes on. In U9, 2,615 of
  the 2,649 hold misses in shift were such D inputs, functional paths between domains that share only
  ``clk_test`` in shift, and ``jtag_tdo`` had 500 ps for about 800 ps of clock.
* Sign-off's port budgets add each corner's mean clock arrival to the input delays as a number
  (``mean_clock_arrival``), instead of counting from the register nearest the mean. That register's clock path
  was derated like any other and got no pessimism removal where it shared the tree with the port register
  (0.0 ps on 121 ps of shared trunk), so the sub-stream inputs lost 10% of about 940 ps: in U9 setup failed on
  669 of them at SS and hold on 705 at FF, and on 709 no delay could meet both. The flow keeps the reference
  register, since it times both corners in one session.

The ECO's slew step, fixed after U9 to take only input pins as loads, buffered ``_39552_/A1`` this time, the load
that U9's fault had left undriven. Sign-off ran without drc, lvs, ir, power, grid, bench, coverage and mutants;
the ECO changes no power feed and U9's lvs, ir and grid passed on the same routed database.

.. image:: pictures/u9b_unit_routed.png
   :width: 800

.. image:: pictures/u9b_unit_clock.png
   :width: 800

Sign-off
--------

======================== ======================================= =======================================
Item                     U9                                      U9b
======================== ======================================= =======================================
setup, func, SS          -222.9 ps, 1,020 endpoints              -147.6 ps, 335 endpoints
output setup, func, SS   passes                                  -5.8 ps, 6 (``axi_awaddr``)
hold, func, SS           -110.3 ps, 885                          -111.0 ps, 45
hold, func, FF           -50.1 ps, 835                           -52.5 ps, 136
output hold, func, FF    passes                                  -22.6 ps, 3 (``ss1_credit``)
hold, shift, SS          -199.6 ps, 2,649                        -111.0 ps, 38 (scan paths only)
output setup, shift      -224.3 ps (``jtag_tdo``)                passes
removal, shift, SS       -112.2 ps, 4 (``jtag_trst_n``)          -112.3 ps, 4
output hold, shift, FF   -9.8 ps, 35                             -7.0 ps, 27
slew over 320 ps, SS     23 pins, worst 432.2 ps                 11 pins, worst 484.3 ps
structure, equiv, rtl    fail (the ECO's slew fault)             pass
gatesim                  21 of 24 runs                           all runs
======================== ======================================= =======================================

No sub-stream input misses setup at SS now, and two miss hold at FF, by 3.2 and 2.8 ps. The worst setup paths are
all inside the mid-edge merge or into it::

    fail setup/func/SS: -0.14757 ns, u_merge.g_port[3].u_assembler.header_head$_DFF_P_/QN to
         u_merge.ar_select[15]$_DFF_P_/D; 335 of 32251 endpoints miss

    start                                            worst      endpoints
    u_merge.g_port[3].u_assembler.header_head        -147.6 ps  136
    u_merge.in_ready[7]                              -129.4 ps   24   (to the lane gates' enables)
    u_merge.g_port[3].u_assembler.header_address[20] -106.6 ps    6   (to the FIFO words)
    g_spine[0].u_rq_stage.port_ready_n                -89.6 ps    1   (to u_part0/rq_ready)
    g_spine[0].u_rq_stage.read_index                  -74.0 ps    8

The header register is still clocked 994.8 ps after the edge against 869.1 ps at the select register, and two HB4xp67
remain on its output: the first hold pass put them there for a functional path through the same repeater. The
ECO's own view after its routes read -61.5 ps, against sign-off's -147.6 ps: its new nets are timed without
extracted parasitics until the final estimate from the global routes.

The worst hold paths are still scan paths between assemblers of different ports, now with their cells on the SI
branch: ``lane_word[2]`` of port 0 lane 4 into ``lane_word[1]`` of port 7 lane 5 misses by 111.0 ps at SS, since
the capturing register is clocked 273 ps after the launching one. 137 ps of that is one gate, an ICGx1 that
drives 19 fF at 299 ps of slew once the leaf below it had been split, which the ECO timed without the split's
new wire.

The sign-off's clocks, sdc, constrained and exceptions checks, and its routing, macros, levels, goals and faults,
did not finish: the machine's disk filled during the run (``no space left on device`` in the audits), and the
run stopped with them unjudged. The constraints are the same in U9c, whose sign-off judges them. For the same
reason the flat timing, port-clock and credit-loop checks were not run on U9b, whose extraction was lost.

On U9b's final netlist with P8's partition netlist, the scan shift simulation passes through all 36 chains
(``scan: 36 passed, 0 failed``), and the JTAG March C- BIST (``make bist``) passes clean with both backgrounds
(fail flags 00000000, done after 6,681 clk_core cycles) and with the five planted faults (fail flags 80208401,
as expected); ``make bist-fails`` rejects a run that expects the wrong SRAM.

Two fixes followed for the next run: a clock gate whose gated net is over 60 ps at SS takes ICGx5 (the repairs
may not size gates), and a second pass of the ECO reads sign-off's extraction of the first pass's routed
database, without balancing the clock again (run U9c).

The top from synthesis to global routing (run U10)
--------------------------------------------------

U10 builds the top by make at commit d4cc533 (U9b's changes with the leaf recentring and the split wire buffers)
from synthesis to global routing, on P8's views, in a scratch folder. It stopped there, since global routing left
setup far from met::

    clock stage (placement parasitics)  core target 884.5 ps at SS (U8b: 847.1 ps), 1,104 chain stages
                                        setup -99.0 ps, hold -31.8 ps; 3,654 + 277 hold cells
    global route                        no overflow; setup -261.8 ps, hold -101.7 ps; 448 + 188 hold cells
         worst u_merge.g_port[0].u_assembler.header_head -> u_merge.ar_select[36]

The header register is clocked 1,112.9 ps after the edge against 945.1 ps at the select register, and its QN
drives 18.8 fF at 242 ps through the arbitration logic. The mid-edge's gated trees set the target (the root of
the fourth group of gates has no chain stage), and the header register came 228 ps after the target that the
clock stage had balanced it to on placement parasitics. The classes at the clock stage are the
same as in U9b's sign-off: the ready into the assemblers' lane gate enables (-99.0 ps), the configured offsets
into the FIFO words through the address adder (-97.0 ps), the far request stages into the header gate enables
(-91.1 ps) and the header registers into the selects (-89.2 ps).

.. image:: pictures/u10_unit_groute.png
   :width: 800

.. image:: pictures/u10_unit_clock.png
   :width: 800

The picture is U10 after global routing, and the clock picture its clock structure: the merge and its gates
spread over about 450 um of the spine around the mid-edge, under partitions 2 to 5.

A second ECO pass (run U9c)
---------------------------

U9c runs the ECO a second time on U9b's ECO database, on sign-off's extraction of it (four minutes), at commit
09d1699, without the balance. Its first timing read exactly sign-off's figures (-147.6 ps setup, -111.0 ps hold at
SS), so the second pass starts from the truth. It split 142 clock leaves again (among them the TAP's wire buffer),
gave 58 clock gates over 60 ps an ICGx5, buffered 66 nets for slew, resized 3,037 cells for setup and added 135
hold cells, and routed 7,407 nets again (0 violations). Sign-off, from a checkout of 09d1699:

======================== ======================= =======================
Item                     U9b                     U9c
======================== ======================= =======================
setup, func, SS          -147.6 ps, 335          -127.1 ps, 301
hold, func, SS           -111.0 ps, 45           -194.7 ps, 143
hold, func, FF           -52.5 ps, 136           -84.7 ps, 222
removal, shift, SS       -112.3 ps, 4            -164.1 ps, 4
slew over 320 ps, SS     11 pins                 29 pins, worst 476.9 ps
======================== ======================= =======================

Setup improved a little, and hold and slew got worse: the faster gates moved their registers earlier, and the
new leaves' input wires and the hold those edits needed were again timed without parasitics inside the same
pass. The second pass in the flow therefore repairs slew, setup and hold only, with the clock as it stands, and
gate sizing is left off (commit 31839b8).

The merge with registers ahead of its selects (run U11)
-------------------------------------------------------

U11 builds the top by make at commit baacd18, which adds three RTL changes to the merge for the classes above:
each port's target address (header address plus offset) is registered ahead of the selects, the assemblers'
header and lane gates open from flops of their own instead of from the take logic, and the merge's queue lookups
read a copy of the header head while the round-robin pointer is kept as a mask. The unit bench passes (18 of 18),
the top's mutants are caught 27 of 30 with a new write round-robin check, and at placement the core clock's worst
slack went from -217.6 to +9.8 ps. U11 ran to global routing:

=========================== =================== =================== ===================
Figure                      U8b                 U10                 U11
=========================== =================== =================== ===================
core target, clock stage    847.1 ps            884.5 ps            813.2 ps
chain stages                865                 1,104               772
setup / hold, clock stage   -50.1 / -26.0 ps    -99.0 / -31.8 ps    -12.6 / -25.5 ps
hold cells, clock stage     3,676               3,931               1,184
setup / hold, global route  -161.1 / -68.3 ps   -261.8 / -101.7 ps  -106.9 / -52.0 ps
overflow                    0                   0                   0
=========================== =================== =================== ===================

At global routing the worst path is a header address into the registered target address through the 34-bit
adder (-106.9 ps), with the header register clocked 166 ps after the target register, and then the copied queue
head into the selects (-93.9 ps). The run was not routed in this session.

.. image:: pictures/u11_unit_groute.png
   :width: 800

The second pass with the clock as it stands (run U9d)
-----------------------------------------------------

U9d runs the second pass as the flow now has it (commit 31839b8: no balance, no leaf split, no gate sizing) on
U9b's ECO database and the same extraction as U9c. It buffered 66 nets for slew, resized 2,967 cells for setup,
added 185 hold cells (81 in the functional pass, 104 in the scan pass) and routed 6,785 nets again (0 violations);
the top has 5,491 hold cells. Sign-off (parasitics, slack and electrical only, for time):

======================== ======================= =======================
Item                     U9b                     U9d
======================== ======================= =======================
setup, func, SS          -147.6 ps, 335          -106.6 ps, 207
output setup, func, SS   -5.8 ps, 6              -4.6 ps, 5 (``axi_awaddr``)
hold, func, SS           -111.0 ps, 45           -8.7 ps, 1
hold, func, FF           -52.5 ps, 136           -3.1 ps, 7
output hold, func, FF    -22.6 ps, 3             -11.6 ps, 1 (``ss5_credit``)
removal, shift, SS       -112.3 ps, 4            -109.1 ps, 4 (``jtag_trst_n``)
output hold, shift, FF   -7.0 ps, 27             -9.7 ps, 39 (AXI outputs)
slew over 320 ps         11 pins                 none (electrical passes)
======================== ======================= =======================

Repaired on sign-off's own parasitics and with the clock left alone, hold nearly closes and the slew limit is met.
The setup misses that remain are the merge classes that the RTL of baacd18 addresses (U11), led by the ready into
the assemblers' lane gate enables (-106.6 ps), the far request stage into ``u_part0/rq_ready`` (-100.9 ps), the
header addresses into the FIFO words (-86.1 ps) and the offsets through the address adder (-81.2 ps). Clocks,
sdc, constrained, exceptions, structure, equivalence and the gate-level runs were not run on U9d.

.. image:: pictures/u9d_unit_routed.png
   :width: 800
