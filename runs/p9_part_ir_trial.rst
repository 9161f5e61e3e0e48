Partition hot spots, trial to global routing (run P9)
=====================================================

P9 builds the partition with the grid and placement changes of commits 3328fb7 and f951800 by ``make
part-groute`` in ``build/vcq_part``, from synthesis to global routing at 4 threads (``PART_THREADS=4``). Synthesis
gave 54,334 cells, the count recorded for commit 94dcd42. The control is the flow of commit 641955c, before the
changes, run stage by stage on the same netlist at the same thread count in a scratch folder. After the clock
tree its cells lie where P8's do, 0.002 um apart on average, and its globally placed and stitched database is
exactly P9's, since the changes do not reach those stages.
Detailed routing, the ECO, the finish and sign-off were not run, so every drop below is the flow's own estimate
and not sign-off.

.. image:: pictures/p8_part_ir_vdd.png
   :width: 400

.. image:: pictures/p9_part_ir_vdd.png
   :width: 400

.. image:: pictures/p8_part_ir_vss.png
   :width: 400

.. image:: pictures/p9_part_ir_vss.png
   :width: 400

The maps are drawn by ``scripts/ir_picture.py``, for VDD and then for VSS, each first for P8 (sign-off's
solution of the final database) and then for P9 (the estimate on the globally routed database). Both maps of a
rail share ten steps up to P8's worst pin, 5.01 mV on VDD and 4.53 mV on VSS. P9's database has no filler cells
yet, so its map shows the cells' own pins only.

Cause
-----

The two worst points of P8 (5.01 mV on VDD at the gather clock gate beside ``u_tail1``, 4.53 mV on VSS at the
north-west corner of the centre pin channel) lie where the rows of a pin channel end at an SRAM halo. The regular
M5 set (5.4 um pitch for each rail) falls so that at three of the four channel edges facing an SRAM the strap of
one rail, or of both at the east side of ``u_tail1``, lies inside the halo, where it meets no rail. The last cells
of those rows are then fed from one side over about 5.2 um of M2 rail. The rotation's columns, expected as the hot
spot, are the densest logic but stay at 2.0 mV under the regular grid. The specification's Power section lists
each point with what lies under it.

Fix
---

The grid script finds each row end at an SRAM halo whose nearest strap of a rail lies more than half a pitch
away and adds one M5 pair halfway into the rows, then builds the grid again::

    pdn: M5 pair at 79.689 um for the rows that end at 77.058 um, 5.26 um from a strap
    pdn: M5 pair at 20.418 um for the rows that end at 23.004 um, 5.17 um from a strap
    pdn: M5 pair at 155.547 um for the rows that end at 152.982 um, 5.13 um from a strap

The M6 straps, the supply pins and the 945 feed sites are unchanged, so the top's abstract and the partition's
sources stay as they are. Clock buffers and clock gates keep two free sites on each side in detailed placement
after placement and after the clock tree. After the clock tree no cell of P9 lies within two sites of a clock
cell, where the control has 1,135 such neighbours and 128 clock cells abutting one another.

Estimate
--------

``scripts/ir_estimate.tcl`` (``make part-ir-estimate``) runs OpenROAD's ``analyze_power_grid`` on a placed or routed
database with every instance at its power in P8's sign-off table, the specification's SRAM estimate added, and
the feed sites as sources. A cell that the table lacks takes the mean of its master (97 of P9's 61,180 cells). On
P8's final database it gives sign-off's own figures, 5.01 mV and 4.53 mV at the same two pins. Two faults of the
tool's use had to be found first. With the design's libraries read, the solver adds the timer's power of each cell
to the power set for it, and the first estimate of P8 read 134.5 mV. Cells added after the grid have no supply net
until later in the flow, and the solver left out their current::

    Total power      : 4.14e-02 W

The script therefore reads no library of the design, joins the supply pins itself, and stops on a pin that stays
off its net. Given a table whose names match no instance, it stops::

    Error: ir_estimate.tcl, 96 ir estimate: no instance of vcq_part is in build/ir/bad/instances.tsv

================================= ================ ================ ================
Worst drop, mV                    P8, sign-off     control, global  P9, global
                                                   route            route
================================= ================ ================ ================
VDD, east side of ``u_tail1``     5.01             5.63             2.71
VDD, centre channel, west edge    2.63             1.31             0.69
VDD, west channel, east edge      1.65             1.71             0.85
VDD, rotation columns             2.01             1.89             1.79
VSS, east side of ``u_tail1``     3.41             3.98             1.92
VSS, centre channel, west edge    4.53             3.14             1.23
VSS, west channel, east edge      1.96             1.78             0.81
VSS, rotation columns             2.07             2.33             1.75
SRAM supply pins, VDD / VSS       2.94 / 2.95      2.93 / 2.95      2.93 / 2.95
worst pin, VDD / VSS              5.01 / 4.53      5.63 / 3.98      2.93 / 2.95
================================= ================ ================ ================

The control reads higher than P8 on VDD because its database has no fillers, whose supply pins join the M1 and
M2 rails. Without them P8 itself reads 5.67 mV and 4.95 mV. On VSS the control reads lower, because the ECO's
split copy of the leaf buffer at the centre channel's corner is not in it. The worst pins of P9 are the SRAMs'
own supply pins, whose drop rests on the SRAM power estimate, and its worst cell is the gather clock's root buffer
at 2.71 mV. The control's database with the new grid alone gives 2.83 mV on VDD and 1.99 mV on VSS, so the
straps take almost the whole gain and the padding about 0.1 mV on VDD. On P8's final database the new grid alone
gives 2.77 mV and 2.02 mV at the worst cells. Every figure is well inside the level's share of 8.4 mV.

Timing and congestion
---------------------

==================================== ==================== ====================
Figure                               control              P9
==================================== ==================== ====================
placement, setup at SS (ideal)       -1.4 ps, TNS -1.6 ps -1.4 ps, TNS -1.6 ps
clock tree, setup at SS / hold at FF +5.6 ps / +1.2 ps    +5.6 ps / +1.1 ps
global route, setup SS / hold FF      +0.4 ps / +9.8 ps    +0.3 ps / +10.0 ps
TNS after the clock tree             0                    0
design area                          13,341 um2, 53%      13,339 um2, 53%
M3 / M4 / M5 tracks after derating   735,074 / 563,838 /  731,255 / 562,161 /
                                     589,474              585,655
M4 / M5 usage                        20.90% / 10.48%      21.15% / 10.95%
total usage, overflow                27.86%, 0            28.01%, 0
extra iterations to clear overflow   4                    5
wirelength                           561,112 um           562,319 um
==================================== ==================== ====================

The added pairs take 0.65% of the M5 tracks and 0.5% of the M3 tracks, and the partition still routes globally
without overflow, with timing equal to the control's within 0.2 ps. Global routing alone of P8's final placement
on the old and the new grid gives 27.95% and 28.03% usage, no overflow and wirelengths within 0.01%. The
floorplan check passes on P9's stitched database, and the early sign-off run that CI makes passes its four
checks (sdc, constrained, exceptions and the tap rule).

Not run
-------

Detailed routing, the ECO and its second route, fill, the views and sign-off were not run, so sign-off's drop for
the new grid is not known. The ECO places its clock-leaf splits and repair buffers with ``eco.tcl``, which does
not set the padding, and the detailed placement after global routing moves a few cells (5 neighbours) within two
sites of a clock cell again. The estimate holds P8's per-instance power, so any change of activity in the new
layout is not in it.
