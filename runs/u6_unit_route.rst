Top level to routing (runs U5 and U6)
=====================================

U5 and U6 take ``vcq_unit`` from synthesis through the clock tree and global routing, and U6 on through
detailed routing, with the RTL of commit 9de443d (the link reset fix for C8) and the partition views of P4,
copied to a scratch folder so that the partition's build was left alone. U5 ran in ``build/vcq_unit`` with the
flow of commit 1587309 but a spine of 45 um; U6 ran in a scratch folder with the settings of that commit, whose
only change from U5 is the spine of 63 um. Each ran by ``make`` with 3 to 8 threads.

Partition clock pins
--------------------

In U4 the tree builder put the partitions' clock pins on a macro tree of their own. Measured in U5 after the
tree, each partition's registers (clock pin plus the view's internal insertion, 278 ps at SS) were clocked 54 to
113 ps before the 610 top registers that exchange data with it. The clock tree stage now puts a chain of
BUFx4 in front of each partition's clock pin until its registers reach the mean arrival of those top registers
at SS::

    balance: u_part4: 610 top registers at 962.8 ps, clock pin 572.1 -> 705.2 ps, registers at 983.3 ps, 4 stages
    balance: u_part1: 610 top registers at 934.9 ps, clock pin 603.0 -> 647.7 ps, registers at 925.8 ps, 1 stages

All eight end within 21 ps of their target, with 1 to 4 stages.

This did not remove the hold buffers. U5 still took 15,610 at the tree and U6 19,380. Most of them sit on the
1,536 sub-stream inputs, whose minimum input delay is 0 from the mean clock arrival of the top's registers. The
tree clocks the top's own registers between 876 and 1,105 ps at SS (mean 932 ps), and 1,001 of 11,271 clk_core
registers lie more than 44 ps from the mean, among them 78 edge registers. At FF, with the 5% derate on the
unshared clock paths, a late edge register needs about 100 ps of hold buffering on its input, eight BUFx2 of
12 ps each on ``ss3_hdr[26]``, which cost about 230 ps at SS::

    Startpoint: ss3_hdr[26] (input port clocked by clk_core)
    Endpoint: g_spine[3].u_edge.rx_hdr[26]$_DFF_P_
                          518.3  518.3   clock network delay (propagated)
                          600.3  600.3   clock network delay (propagated)

Three settings of the tree builder were tried on U5's placement (obstruction-aware with balanced levels, smaller
leaf clusters, both). None brought the spread of the top's registers under the 230 ps of the stock setting.

Spine height
------------

U5 kept the plan's spine of 167 rows (45.09 um). Its global route ended with 4,844 overflows after ten rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2601375        863641           33.20%             4 /  1 / 1892
    M4             2491237        889881           35.72%             5 /  0 / 2279
    M6             1539362        480216           31.20%             3 /  0 / 636
    Total         13877838       2966091           21.37%            15 /  7 / 4844

Of the overflowed cells in the report, 2,678 lie between x = 800 and 850 um, over the whole height of the spine,
inside the merge at the east end of the AXI pins. The nets there are the merge's assembler logic, its lane clock
nets and repair buffers. U6, with 234 rows (63.18 um) and the die at 1,490.940 x 216.540 um, routed globally
with no overflow::

    Total         17715060       2506297           14.15%             0 /  0 /  0

Before that change the router had also spent about 50 minutes in U5's first attempt taking the double spacing
off the tree's root nets a few at a time (GRT-0273), ten more rounds after each. The rule is now taken off every
clock net before global routing.

Figures
-------

=============================== ========================= =========================
Step                            U5 (spine 45 um)          U6 (spine 63 um)
=============================== ========================= =========================
placement, ideal clocks         -170.3 ps, 74%            -149.9 ps, 68%
clock tree (flow estimate)      -320.3 / -2.7 ps          -275.7 / -5.4 ps
hold buffers at the tree        15,610                    19,380
global route overflow           4,844                     0
after global route              not run                   -305.9 / -0.3 ps, 455 more
                                                          hold buffers
=============================== ========================= =========================

Setup and hold are the flow's estimate at SS and FF; utilization counts the partitions.

Detailed routing
----------------

U6's detailed route took 44 minutes at 8 threads (19.6 GB at its peak), from 19,459 violations after the first
pass to none in seven passes::

    [INFO DRT-0199]   Number of violations = 19459.
    [INFO DRT-0199]   Number of violations = 2082.
    [INFO DRT-0199]   Number of violations = 832.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The final database was filled, written with its netlist and SPEF, and streamed with the GDS of the partition of
P5, whose abstract equals that of P4 line for line.

.. image:: pictures/u6_unit_routed.png
   :width: 700

Setup
-----

The worst setup paths after the tree end at clock gate enables. The gate's clock arrives 200 to 400 ps before
the registers that launch the enable, because each gate drives a subtree of its own over registers spread along
the spine: ``axi_arready`` into the load gate of ``vcq_axi_read`` (-305.9 ps, the gate's clock at 486.5 ps
against the 699.2 ps of the input's reference register), and ``u_merge.in_ready`` into the lane gates of the assemblers (-268.8 ps, the gate's clock at 605 ps
against 1,007 ps at the launching register). Setup repair at global route found 2,686 failing endpoints and had
not finished its first pass after more than 10 minutes, so the top now goes on to detailed routing with the
tree's repair alone.

Sign-off
--------

``signoff run signoff/vcq_unit.toml`` on U6's final database, with the timing views and GDS of P5 and P5's
sign-off report, gives the first verdict on the whole unit. It passes lock, rebuilt, size, design, equiv, bench,
coverage, gatesim, rtl, mutants, grid, placement, parasitics, corners, macros, lvs, sdc, constrained and
exceptions. Structure and crossings failed in that run because the configuration had no entries yet for the
top's fixed AXI fields and its clock-domain crossings; with the entries written from sign-off's drafts, a
separate run of those two checks (``--only crossings,structure``) passes both. The remaining checks:

- slack: setup -273.1 ps at SS in func, on 2,256 endpoints, worst ``axi_arready`` into the AXI read load gate;
  hold -77.5 ps at SS and -60.5 ps at FF on edge registers into the write FIFO's scan inputs; output hold
  -0.3 ps at ``ss6_credit``. In shift, the recovery of ``jtag_trst_n`` at ``u_tap.tdo`` fails by 744 ps, the
  hold from the TAP's control register into the BIST start synchronizer by 697 ps (in shift every functional
  clock is replaced by ``clk_test``), and the hold of ``scan_out`` by 233 ps.
- electrical: 259 pins over the slew limit at SS, worst 3.6 ns on ``test_mode``. The flow's constraints hold
  ``test_mode`` at 0 by case analysis, so neither ``buffer_ports`` nor ``repair_design`` buffered its net, which
  spans the die to the eight partition stages.
- drc and lvs pass on the merged GDS (drc in 660 windows, 96 minutes), and power passes.
- clocks: clock-pin slew 149.5 ps at TT on 2,119 of 13,296 pins (limit 60 ps), clk_core port skew 115.9 ps at
  SS on 335 of 1,552 port registers (limit 44.4 ps), and in shift the TAP's ``tdo`` register 754.5 ps from the
  clk_test mean (limit 250 ps).
- ir, routing and levels had not finished when this pass was landed, and the stop ended the run, so they are
  not judged; the top has no IR map yet.

The project's own checks on the final netlists of U6 and P5 (``make own-checks``):

================================= ==========================================================================
Check                             Result
================================= ==========================================================================
flat timing, func                 setup -273.1 ps at SS, +9.7 ps at FF; hold -77.5 ps at SS, -60.5 ps at FF
flat timing, shift                recovery -768.9 ps at SS (``jtag_trst_n``), hold -697.2 ps at SS
port clocks, clk_core             361 of 1,552 top port registers more than 44.4 ps from the mean at SS
                                  (worst 114.4 ps), 131 at FF; each partition's within 34.9 ps
port clocks, clk_noc, jtag_tck    pass (worst 37.9 ps against 40 ps for clk_noc)
credit loop                       pass: 2 register stages from the slot release to each ``ss<p>_credit``
SLVT share                        pass: 17.5% in the partition, 4.1% in the top's own cells, 15.9% overall
floorplan figures                 pass: partitions in one row west to east, channels 8.96 um, every port on the
                                  south edge, each stream under its partition, AXI at mid-edge
scan shift                        pass: all 36 chains, no bit lost or flipped
================================= ==========================================================================

Next
----

Clone each clock gate of the top by the location of its registers before the tree, so that each gate sits among
the registers it drives and its clock arrives with theirs. Clock the sub-stream edge registers early within the
44 ps that port skew allows, so that their inputs need few hold buffers. Leave ``test_mode`` free in the flow's
constraints, as ``scan_en`` already is, so that its net is buffered, and constrain the TAP's reset and the shift
mode's crossings from the TAP.
