Top with the changed merge routed and signed off after one ECO pass (run U11e), and the request stages placed under their partitions (U12, U13)
===========================================================================================================================================

U11 is the top built by ``make`` from synthesis at baacd18 (the merge with registered target addresses, gate
enables from flops of their own and a head copy for the queue lookups) on P8's views, in a scratch folder. It ran
through global routing in the last session, and here through detailed routing (0 router violations) and the
first ECO pass on sign-off's extraction of the routed database. The ECO took 2 h 53 min and routed three
times. The router stopped twice on a pin without an access point (DRT-1231: the SE pin of a lane word of port 5,
then the D pin of ``u_r_fifo.g_entry[1].word[227]``), each time after its second iteration (1,243 and 2,113
violations), and the ECO took up 110 and 87 nets near the pin and started again. The third route held 1,636
violations from its 4th to its 20th iteration. The make
run was then stopped before the second ECO pass, which would not have ended in this session, and U11e is the
first pass's database finished and streamed by the stages' recipes in a folder of its own (commit 6ccd1b1, RTL
of baacd18). Sign-off ran from a checkout of that commit in two parts, timing and logic, side by side; grid,
power, ir, drc and lvs were not started.

.. image:: pictures/u11e_unit_routed.png
   :width: 800

.. image:: pictures/u11e_unit_clock.png
   :width: 800

Sign-off
--------

========================= ===================================== =====================================
Item                      U9d (U9b's database, second ECO)      U11e (U11, first ECO only)
========================= ===================================== =====================================
setup, func, SS           -106.6 ps, 207 endpoints              -195.2 ps
hold, func, SS            -8.7 ps, 1                            -218.2 ps
hold, func, FF            -3.1 ps, 7                            -89.0 ps
router violations         0                                     1,636 (639 shorts, 563 cut spacing)
routing (sign-off)        pass                                  pass (6 of 6)
logic checks              not run                               pass
========================= ===================================== =====================================

The figures are those of the sign-off reports of U11e at each corner. The worst setup path runs from a header
address of port 4 into its registered target address. The path itself is 725 ps, and the launch clock comes
through the port's header gate, an ICGx1 that drives 23.1 fF at 359 ps of slew and takes 165 ps::

    u_merge.g_port[4].u_assembler.u_header_gate.u_icg_c2/GCLK (ICGx1_ASAP7_75t_R)  23.1 fF  359 ps  165.3 ps
    u_merge.g_port[4].u_assembler.header_address[6]$_DFF_P_/CLK   1144.6 ps
    u_merge.g_port[4].target_high[39]$_DFF_P_/D                   1869.8 ps     slack -195.2 ps

The launch and the capture also reach the mid-edge logic from different taps of the trunk (``l3_3`` for the
header gate's group, ``l3_4`` for the target register's), so the pessimism removal returns only the part above
the centre split. The worst hold miss has the same cause on the other side: port 0's header gate, an ICGx1,
drives 31.6 fF at 485 ps and takes 224 ps, and a scan path from port 4's header into it misses by 218.2 ps at SS.
The leaf split of the clock stage puts its copies on the gate's output net and so doubles the gate's load, and
the ECO's gate upsizing (``eco_gate_slew``) is off since U9c, where it was done in the second pass and timed its
new nets without parasitics. Doing it in the first pass, ahead of the clock balance, or keeping the leaf split
off the gated nets, is the next change.

Lines from sign-off's reports (func, SS)::

    -0.1952 u_merge.g_port[4].u_assembler.header_address[6]$_DFF_P_ to u_merge.g_port[4].target_high[39]$_DFF_P_
    -0.0551 u_axi_write.select[8]$_SDFF_PN0_ to axi_awaddr[23]
    -0.2182 (hold) u_merge.g_port[4].u_assembler.header_length[6]$_DFF_P_ to u_merge.g_port[0].u_assembler.header_length[0]$_DFF_P_
    -0.1645 (hold) g_spine[4].u_rq_stage.g_entry[1].word[28]$_DFF_P_ to u_merge.g_port[4].u_assembler.header_address[28]$_DFF_P_

The ECO's route left 1,636 violations, most of them in the merge between x = 550 and 900 um on M2 and V5,
after it had taken up 11,527 nets (1,391 hold cells, 3,372 resized cells, 1,211 slew buffers, 183 clock gates
rebalanced and 44 leaves delayed). Each restart routes every net again from the start, so a pin without access
costs a whole route, and the third route of this pass did not converge. Sign-off's routing check (every net
routed with no open or short, the technology LEF's rules) passes on U11e all the same, 6 of 6 items; drc and lvs
were not run on it, so whether the router's violations are real in the layout has not been checked.

The logic checks ran apart from the timing checks: size, design, structure, equivalence, rtl, crossings,
placement, macros, routing and levels pass. Goals ended in an error because that run had no bench, whose cycle
count its goal reads; it is not a judgement of the goal.

Request stages under their partitions (U12, U12a, U13a, U13)
---------------------------------------------------------------

In U11 the request stages of the outer partitions sat 350 to 400 um from their partitions towards the merge
(``g_spine[0].u_rq_stage`` at x = 470 um, its partition's request pins at 28 to 68 um), where the partition
leaves 355.6 ps outside for ``rq_valid`` into the entry gates (U11 global routing: -87.8 ps) and for the port
ready flop to ``rq_ready`` (U9d sign-off: -100.9 ps). Three placements were tried before an RTL change, each from
U11's power-grid database, with the flow's placement, clock and global-route stages:

========= ========================================================= ==============================================
Run       Change                                                    Result
========= ========================================================= ==============================================
U12a      each whole request stage held under its partition's pins placement -549.1 ps inside the merge
                                                                    (``attribute_owner[1]`` into ``in_ready[7]``),
                                                                    -236.8 ps from the stages into the merge;
                                                                    stopped at the clock stage
U12       only the port ready flop held beside ``rq_ready``         global routing -130.9 ps: ``rq_valid`` into
                                                                    the stage and back to the flop, 800 um in
                                                                    the partition's budget
U13a      a relay stage for partitions 0, 1, 6 and 7, placer free   the relays' flops strewn from 84 to 916 um;
                                                                    placement -405.2 ps; stopped
U13       the relay, stages held under the pins, relays held        global routing -116.9 ps, hold -87.5 ps, no
          halfway to the middle of the spine                        request-stage path among the misses
========= ========================================================= ==============================================

U12a and U12 show that about 650 um from an outer partition to the merge cannot be covered in two legs when
one of them must fit in the partition's 355.6 ps. U13 (commit 31be16a) gives the four outer partitions a second
two-entry stage between, which adds one cycle to their requests and 1,634 cells (33,883 top cells synthesized
against 32,249). Its worst paths at global routing are the header addresses into the target addresses again
(-116.9 ps, launch clock 195 ps after the capture, the same gate as above), the BIST collar registers into
``g_spine[7].u_part_stage`` (-87.1 ps) and the BIST start synchronizer into the fail flags (-84.5 ps). The unit
bench passes on the new RTL (18 of 18 runs) and the top's mutants pass (2 of 2 items). U13 has not been routed.

U13's global route has no overflow (the router's table, resources and demand in tracks)::

    M2             3301762        719156           21.78%             0 /  0 /  0
    M3             4210051        527126           12.52%             0 /  0 /  0
    M4             3202814        801975           25.04%             0 /  0 /  0
    M5             3118132        138293            4.44%             0 /  0 /  0
    M6             1973856        449849           22.79%             0 /  0 /  0
    M7             1983876          1388            0.07%             0 /  0 /  0
    Total         17790491       2637787           14.83%             0 /  0 /  0

.. image:: pictures/u13_unit_groute.png
   :width: 800

Not run
-------

U11's second ECO pass; drc and lvs on U11e; sign-off's clocks, sdc, constrained and exceptions checks of U11e,
which had not finished after 96 minutes when the session's results were taken, so no verdict of theirs stands; the own checks, gate-level runs and IR of U11e where the timing
table above does not list them (see the runs table); U13 beyond global routing.
