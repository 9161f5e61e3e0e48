Top level with its own clock distribution (run U7)
==================================================

U7 takes ``vcq_unit`` through synthesis, placement and the new clock stage (``flow/tcl/unit_cts.tcl`` and
``flow/tcl/unit_clock_balance.tcl``) to global routing, with the RTL of commit 94dcd42 and the flow of commit
376b2ce. It ran by ``make unit-groute`` with ``UNIT_BUILD`` in a scratch folder and ``UNIT_VIEWS`` naming a copy
of P5's views with the latency files that the view writer now adds (mean latency 257.0 ps at SS, 193.9 ps at
TT, 157.4 ps at FF), at 4 to 6 threads. The same scripts were first run on U6's placement in a scratch folder to
find the faults listed below. U7 was not routed in detail and has no sign-off run: every figure here is the
flow's estimate on placement parasitics.

.. image:: pictures/u7_unit_clock.png
   :width: 800

The picture is drawn by ``scripts/layout_picture.py --clock`` from U7's database after the clock stage: trunk
buffers and roots (red) at the middle of the spine, one group under each partition, the balance chains
(blue), the tree builder's buffers (green) and the clock gates (orange), most of them in the merge at mid-edge.

Cause
-----

In U6 the stock tree spread the top's registers over 230 ps, clocked gates 200 to 400 ps before their
registers, and left 2,119 clock pins over 60 ps of slew at TT. The structure and its budgets are in the
specification (Levels and clocks, Clock distribution of the top), and the review of that plan is rows K1 to K12
of the design review.

What the runs found
-------------------

- The tree builder takes the mux's output net as a root with one sink and builds nothing
  (``Net "noc_clk" has 1 sinks. Skipping...``). Each domain now starts at a root buffer beside its mux.
- Under one root the builder clocks gates as late as registers, so that the gated registers came 24 to 178 ps
  after the others::

      balance: 577 gates, 0 chain stages, gated registers 23.9 to +177.6 ps from their domain's mean

  Every tap and domain root now drives a root of registers and a separate root of gates.
- A balance that takes the latest current figure as its target ratchets: each overshoot moved the target, and
  all sixteen chains grew together. The target is now the latest figure before any chain.
- Splitting a leaf twice reused the first split's names, and ``odb::dbNet_create`` returned NULL. Split cells
  are numbered.
- ``repair_timing`` after the balance swapped tree cells to SLVT and removed chain stages, which left a gated
  register 195 ps before the launching register of its data path. The tree's buffers and inverters are
  now dont-touch before the repairs. Marking the clock gates too stopped ``repair_design`` (RSZ-3006) on the
  gates' enables, so gates and muxes stay free.
- In the session that built the tree, the balance's first measurements had not ended after ten minutes; on
  the written database, read in a new session, they took seconds. The balance runs in a session of its own.

Balance
-------

::

    balance: 129 clock leaves split
    balance: 27 clock leaves split
    balance: target 829.4 ps at ss
    balance: clk_core_region3/A           region      595 below,  827.9 ps,  4 stages
    balance: u_part3/clk                  partition     0 below,  827.8 ps,  1 stages
    balance: clk_core_gates3/A            gates       193 below,  824.3 ps,  0 stages
    balance: clk_core_region4/A           region      426 below,  814.2 ps,  4 stages
    balance: clk_noc_root/A               region      149 below,  829.1 ps, 15 stages
    balance: clk_tck_root/A               region      162 below,  811.3 ps, 10 stages
    balance: 589 gates, 577 chain stages, gated registers -14.4 to +22.8 ps from the target
    balance: 3130 clock buffers and inverters left alone by the repairs

All 24 figures land between 811.3 and 839.7 ps at SS. 473 gate copies were made from 116 gates.

Results
-------

Measured on the database after the clock stage, with the partition views at each corner, by the same mean
as the constraints use (all registers of the level, each at the midpoint of its early and late arrival):

=================================== ========================= =========================
Figure                              U6, stock tree            U7, trunk and regions
=================================== ========================= =========================
clk_core registers of the top, SS   876 to 1,105 ps (U5)      776.7 to 851.4 ps
edge registers from the mean, SS    115.9 ps, 335 over 44.4   46.2 ps, 1 over 44.4
edge registers from the mean, TT    94.9 ps                   36.7 ps
edge registers from the mean, FF    82.5 ps                   31.7 ps
clock-pin slew at TT                149.5 ps, 2,119 over 60   59.2 ps, none over 60
NoC and TCK means against core, SS  TAP 754.5 ps off          +25.2 ps and 0.0 ps
hold buffers at the clock stage     19,380                    10,448
setup at SS after the clock stage   -275.7 ps                 -244.8 ps, 2,087 endpoints
global route overflow               0                         0
=================================== ========================= =========================

U6's figures are those of its sign-off on the routed layout, except the hold buffers and setup, which are the
flow's at the clock stage.

What remains
------------

Setup at SS fails on 2,087 endpoints after the clock stage. By class:

::

    CLASS   128    -56.6 ss3_data[] -> g_spine[].u_edge.rx_data[]$_DFF_P_        (1,015 endpoints over all eight)
    CLASS    72    -65.0 u_link.u_need_sync.stage[]$_DFF_P_ -> u_merge.w_select[]$_DFF_P_
    CLASS    48   -156.9 u_merge.w_select[]$_DFF_P_ -> u_w_fifo.g_entry[].word[]$_DFF_P_
    CLASS    40   -175.7 u_merge.ar_select[]$_DFF_P_ -> u_ar_fifo.g_entry[].word[]$_DFF_P_
    CLASS    22   -172.7 u_merge.in_ready[]$_SDFF_PN0_ -> u_merge.g_port[].u_assembler.g_lane[].u_gate.u_icg_c1
    clk_noc -244.8 axi_arready -> u_axi_read.u_load_gate.u_icg

- Sub-stream inputs: the input delay counts from a register near the mean, and the 5% derates act on its whole
  latency and on the capture register's, about 830 ps each at SS, so 83 ps of the 310.9 ps inside are lost
  before the path starts. Hold repair at FF then put six BUFx2 on some inputs (175 ps at SS), which misses setup
  by up to 56.6 ps.
- The AXI read and write load gates take ``axi_arready`` and ``axi_awready`` into their enables. Of the 440 ps
  inside, the gate's setup takes 78.5 ps, the derates about 85 ps, and the gate's clock leads its registers by
  the gate and its subtree; the path from the pin is 390 ps.
- The merge's selects into the FIFO words and the assemblers' lane gates are long paths inside the merge.

Not done: detailed routing, the ECO stage and sign-off of U7, and a top built with P6's views.
