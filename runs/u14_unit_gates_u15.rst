Clock gates sized to their loads (run U14), and the top on P10's partition to global routing (run U15)
=======================================================================================================

U11e's worst paths on both sides ran through the merge's header gates, ICGx1 cells that the platform bars from
the repairs. Reading the routed and ECO databases of U11 shows how they came to drive 23 to 32 fF: after
detailed routing every gate drives one BUFx12 beside it (616 gates with one load, one with two), and after the
first ECO pass 56 gates drive two. The ECO's leaf split had taken the gate's only leaf, put a copy at the far
half of its loads and moved the first driver to the near half, so the gated net of port 4's header gate ran
from 602.3 to 676.1 um::

    u_merge.g_port[4].u_assembler.u_header_gate.u_icg_c2 (ICGx1) at (641.8, 35.6)
      routed:  clkbuf_0_..._u_icg_c2_gclk_net          at (641.8, 36.0)
      U11e:    clkbuf_0_..._u_icg_c2_gclk_net_split104 at (602.3, 33.9)
               clkbuf_0_..._u_icg_c2_gclk_net          at (676.1, 35.2)

Two changes follow (commit 531f369):

* The leaf split takes a copy of the clock gate with a leaf that is the gate's only load, so that each gate
  keeps one load beside it (``clock_leaf_gate_copy``, set for the top's ECO). The copy shares the clock,
  enable and test enable. A trial on U13's clock database, with the split limit lowered to 35 ps to force 457
  splits, copied 32 gates, legalized without a failure and left every gate but one with a single load (the
  other already had two).
* After the clock stage's leaf splits, a gate whose gated net is over 60 ps at SS takes the next stronger gate
  (ICGx2, ICGx3, ICGx5), before the balance measures. On U13's placement one gate needed it and went to ICGx5;
  it had set the core target, which fell from 874.7 to 853.3 ps, and the balance chains from 1,193 to 692
  stages.

The same trial found that a split name could repeat when a leaf split at the clock stage was split again in a
later stage, since the numbering starts again in each session; the database then returns no net and the stage
stops. Names now skip to the next free number.

U14 is U13's placement (commit 31be16a RTL on P8's views) through the clock stage and global routing with the
sized gates. The ECO's gate copies are not exercised by it, since U14 was not routed.

========================== ================= =================
Global routing             U13               U14
========================== ================= =================
setup, SS                  -116.9 ps         -110.6 ps
setup TNS, SS              -26,466 ps        -38,795 ps
hold, FF                   -87.5 ps          -51.7 ps
overflow                   0                 0
core target (clock stage)  874.7 ps          853.3 ps
balance chain stages       1,193             692
========================== ================= =================

Every setup miss in clk_core at global routing starts in the mid-edge logic (configuration offsets, BIST
controller, read return) and ends in a merge target address, a port ready or a partition stage, with the launch
clock 130 to 200 ps after the capture clock, although the clock stage balanced both within 17 to 21 ps of the
target on its placement estimate::

    -110.6  u_cfg.g_offset[5].offset[28]  to u_merge.g_port[5].target_high[39]        launch 1160.9, capture 959.1 ps
    -104.7  u_bist.hold                    to u_merge.g_port[0].ready                  launch 1089.6, capture 943.1 ps
     -87.3  u_bist.bist_clear              to g_spine[7].u_part_stage/bist_clear       launch 1085.7, capture 930.8 ps

The clock paths of such a path on U11's routed database, with sign-off's extraction at SS, show why. Below
the last trunk split (``clk_core_trunk_l3_4_1``, 554.6 ps) the launch goes through the middle's gate root, three
levels of BUFx12 with 47 fF each, the gate and two more levels, 462 ps in all. The capture goes through five
balance stages of BUFx4, whose delay hardly depends on the wires, and three tree levels, 306 ps. Wire delay in
the deep gated trees grows from the placement estimate to the routed layout, and the chains do not, so the
middle ends late after routing. The pessimism removal returns 63.2 ps of the 156 ps. The ECO's clock balance
on sign-off's extraction is the step that sees this. In U11e's first pass it ran before the leaf splits, which
then overloaded the gates.

Not run: U14 beyond global routing.

U15
---

U15 is the top built by ``make unit-gds`` at 19cddac from synthesis on P10's final views (the partition with
the hot-spot grid, runs/p10_partition.rst), in ``build/vcq_unit``. Synthesis gave 33,883 top cells. Two clock
gates took ICGx2 after the clock stage's splits, the core target came to 786.0 ps and the balance used 651
chain stages. Global routing left no overflow (14.78% of the resources used), with setup at -115.0 ps, TNS
-18,924 ps and hold -44.7 ps at FF in the flow's view. The make run was stopped before detailed routing: P10
did not pass sign-off and its second ECO (P11) changes the partition's views, from which the top is built again.

.. image:: pictures/u15_unit_groute.png
   :width: 800

.. image:: pictures/u15_unit_clock.png
   :width: 800

Its worst setup paths are of the same kind as U14's, launched in the middle and captured in a region or in the
middle's other groups, 160 to 190 ps later::

    -115.0  u_merge.attribute_owner[4]                   to u_merge.in_ready[7]            launch 1026.8, capture 856.1 ps
    -112.8  u_merge.g_port[6].u_assembler.header_address to u_merge.g_port[6].target_high  launch 1028.3, capture 868.2 ps
    -103.4  g_spine[3].u_rq_stage.read_index             to port 3's lane word              launch 1014.6, capture 848.3 ps
    -101.4  u_bist.hold                                  to u_merge.ar_select[5]            launch 1023.6, capture 840.1 ps

The clock stage had every group within 15.4 to 22.3 ps of its 786.0 ps target on the placement estimate. On
the global route the middle's registers arrive 230 to 265 ps after that target and the regions' 55 to 85 ps,
so the balance of the clock stage is undone by about 180 ps by the wires of the middle's deeper trees. Hold at
global routing is on the sub-stream inputs of partition 3 (-44.1 ps at FF on ``ss3_data[41]``), which the
repair leaves to the routed database. The next change is to balance the middle against the regions on
parasitics of the routed clock nets, before the ECO's own leaf splits, which the ECO's balance does on
sign-off's extraction.
