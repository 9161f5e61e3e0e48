Mombasa-VCQ integration notes
=============================

Mombasa-VCQ is delivered to the attention cluster as one hard block, ``vcq_unit``, which contains the eight
partitions ``u_part0`` (west) to ``u_part7`` (east), copies of the hardened ``vcq_part``, above a spine band that
holds the top level's logic. The unit is built in ASAP7 for 1.125 GHz at the SS corner. The die of run U25 is
1,490.994 x 216.540 um, with the partitions on a pitch of 184.896 um at y = 67.392 um, all signal pins on the
south edge, signals routed on M1 to M7 and the power meshes on M8 and M9 over the whole die. The cluster has no
routing resource over the unit. The ports and protocols are given in the interface manual and the design in
the specification. Neither level is signed off (Status).

Views
-----

``make handoff`` writes the views of both levels into build/handoff from the final database of each level,
with a short README that lists them. The present set was written at 442699a from the final databases of run P12
(the partition, with its final views) and run U25 (the top, built on P12's views and GDS). U25 is U18's layout
after six ECO passes (Clock distribution).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - View
     - ``vcq_unit``
     - ``vcq_part``
     - Written by
   * - GDS
     - ``vcq_unit.gds``, which holds ``vcq_part`` and places it 8 times
     - ``vcq_part.gds``
     - copy of the level's stream of its final layout
   * - LEF
     - ``vcq_unit.lef``
     - ``vcq_part.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's final database, and for the partition a copy
       of its final views, which the top was built with
   * - Liberty
     - ``vcq_unit_slow.lib``, ``_typical.lib``, ``_fast.lib`` (SS, TT, FF)
     - ``vcq_part_slow.lib``, ``_typical.lib``, ``_fast.lib`` (SS, TT, FF)
     - ``write_timing_model`` on the top's final database and SPEF with the partition's final view of the same
       corner, and for the partition a copy of its final views, one corner written per OpenROAD session
   * - netlist
     - ``vcq_unit.v``, ``vcq_unit_physical.v``
     - ``vcq_part.v``, ``vcq_part_physical.v``
     - ``write_verilog``, the first without fill, tap and decap cells, the second with all cells and the
       supply pins
   * - SPEF
     - ``vcq_unit_slow.spef``, ``_typical``, ``_fast``
     - ``vcq_part_slow.spef``, ``_typical``, ``_fast``
     - one extraction a level, since the kit's rules hold one corner (the three files are links to one)
   * - SDC
     - ``vcq_unit_func.sdc``, ``vcq_unit_shift.sdc``
     - ``vcq_part_func.sdc``, ``vcq_part_shift.sdc``
     - ``write_sdc`` by OpenSTA after reading the project's constraints on the final netlist and its SPEF at SS

``vcq_unit.v`` instantiates ``vcq_part`` as ``u_part0`` to ``u_part7``. A flat analysis reads ``vcq_part.v`` with
it and the partition's SPEF once for each instance. In mode ``func`` the top's written SDC holds each port delay
with the mean clock arrival of the layout at SS added to it (inputs) or taken from it (outputs), as the project's
sign-off constraints take it at each corner. In U25's set the means are 835.3 ps for ``clk_core``, 423.7 ps for
``clk_noc`` and 339.6 ps for ``jtag_tck``. In mode ``shift``, and in both modes of the partition, each delay
names as ``-reference_pin`` the register clock pin nearest the mean. Either belongs to its layout and is written
again with each one.

The top's timing models are written in mode ``func`` from the flow's constraints, which leave ``scan_en`` and
``test_mode`` free and put no driver on the clock ports, and without derates, as the partition's are. Their
arcs count from the unit's clock ports and contain the unit's clock tree, so the cluster must read them with a
propagated clock. With an ideal clock OpenSTA takes the model's tree path off every check, which at SS moves
an edge register's setup by 538.6 ps and its hold by 618.2 ps (U25).

Each model reads in OpenSTA, and its pins are the unit's 2,886 signal ports with VDD and VSS. One input and one
output were timed through the models of U25's set, with a propagated clock and nothing ahead of the clock port, and
flat on the set's netlists and SPEF of U25 and P12, both without derates or uncertainty and with ``test_mode`` and
``scan_en`` at 0. The input is driven by BUFx4_ASAP7_75t_R, as in the constraints. The setup and hold of
``ss0_data[0]`` are those of its edge register ``g_spine[0].u_edge.rx_data[0]``, and the output is ``ss0_credit``
from ``g_spine[0].u_edge.credit_n`` into 5 fF. The rise figures are:

======= ======================== ======================== ============================ ============================
Corner  ``ss0_data[0]`` setup    ``ss0_data[0]`` hold     ``ss0_credit``, late         ``ss0_credit``, early
        model / flat             model / flat             model / flat                 model / flat
======= ======================== ======================== ============================ ============================
SS      -674.7 / -676.7 ps       714.2 / 716.2 ps         991.7 / 992.1 ps             991.7 / 966.2 ps
TT      -511.9 / -513.2 ps       538.4 / 539.7 ps         739.3 / 739.7 ps             739.3 / 721.5 ps
FF      -414.7 / -415.7 ps       435.3 / 436.3 ps         593.5 / 593.9 ps             593.5 / 580.3 ps
======= ======================== ======================== ============================ ============================

At each corner the flat timing moves the setup limit later and the hold limit later by the same amount, 1.0 to
2.0 ps, which is what an edge register clocked that much later in the flat timing gives. The fall figures differ by
1.0 to 1.9 ps. The models have no early clock-to-output delay (What the views leave out). The comparison was timed
in OpenSTA sessions outside the flow, one a corner for each side. The model was read under a wrapper that connects
only ``clk_core``, ``ss0_data[0]``, ``ss0_credit``, ``test_mode`` and ``scan_en``, and the flat netlists with the
partition's SPEF read under each of the eight instances. Each setup figure is the period less the check's slack
with a zero input delay, each hold figure the negated slack, and each output figure the arrival at the port.
``make handoff`` does not repeat the comparison.

The IR maps and the BIST record are kept with the run records and are not part of the set. The partition's maps are
those of runs P8 (before the hot-spot work) and P10 (with the hot-spot grid, whose figures P12 repeats). The top's
maps are those of run U22, before the fourth ECO pass moved clock buffers off shared rails, and runs U24 and U25,
after it. The BIST record is that of the final
netlists of U25 and P12 (Test access).

Pins
----

All 2,886 signal pins are M5 shapes on the south edge. VDD and VSS are M9 straps over the whole die (Power). The
port budgets below are the time outside the unit, counted from the mean clock arrival at the unit's registers of
the port's clock, with all minimum delays at 0. The unit's sign-off applies its 5% OCV to its own port registers'
clock and the path inside, not to the outside delay, which must hold the other side's own variation. The inputs are
timed as driven by BUFx4_ASAP7_75t_R and the outputs as loaded with 5 fF, so the cluster must buffer each port
close to its pin. Positions are those of run U25, in um from the west edge.

Sub-streams
~~~~~~~~~~~

======================= ===== ======= ============ ========= ==============================================
Pin                     Dir   Bits    Clock        Outside   Inside
======================= ===== ======= ============ ========= ==============================================
``ss<p>_valid``         in    1       ``clk_core`` 578 ps    310.9 ps to the capture flop, with its setup
``ss<p>_data[127:0]``   in    128     ``clk_core`` 578 ps    as above
``ss<p>_hdr[63:0]``     in    64      ``clk_core`` 578 ps    as above
``ss<p>_credit``        out   1       ``clk_core`` 578 ps    310.9 ps from the launch flop's clock
======================= ===== ======= ============ ========= ==============================================

The 578 ps are 65% of the period, because the projection engine sits across the cluster. The 194 pins of
sub-stream p lie under partition p, where the engine's lanes for it should arrive.

========== ======================= =======================
Stream     Pins, x                 Partition, x
========== ======================= =======================
``ss0``    60.5 to 136.2           10.4 to 186.4
``ss1``    243.2 to 319.8          195.3 to 371.3
``ss2``    428.0 to 504.0          380.2 to 556.1
``ss3``    609.9 to 666.5          565.1 to 741.0
``ss4``    829.8 to 869.8          750.0 to 925.9
``ss5``    983.6 to 1,062.0        934.8 to 1,110.8
``ss6``    1,171.0 to 1,244.9      1,119.7 to 1,295.7
``ss7``    1,353.9 to 1,426.3      1,304.6 to 1,480.6
========== ======================= =======================

The receive buffer of each partition has 8 slots, and a credit is at ``ss<p>_credit`` 2 cycles after its slot is
freed, against the 4 that the interface manual (Credits) allows. The project's credit-loop check found these 2
register stages in all eight partitions of U25's final netlist with P12's. The 8 slots cover
a round trip of 8 cycles, of which the unit takes 5 and the engine at least one (specification, Performance). A
register between the engine and the unit on either path, or an engine that takes more than one cycle to turn a
credit into a beat, spends the other 2, and beyond them the stream runs below full rate. As built, with 4 lanes, a
partition takes a beat in two cycles at full rate, and the 8 slots then cover a round trip of 16 cycles.

AXI manager
~~~~~~~~~~~

The AXI4 port lies at mid-edge between partitions 3 and 4, at x = 670.5 to 820.5 um. The AXI pins are on
``clk_noc`` with 360 ps outside each way, which leaves 440 ps inside.

======= ===================================================================== =================================
Channel Outputs                                                               Inputs
======= ===================================================================== =================================
AW      ``axi_awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``axi_awready``
        ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``,
        ``awqos[3:0]``, ``awvalid``
W       ``axi_wdata[511:0]``, ``wstrb[63:0]``, ``wlast``, ``wvalid``          ``axi_wready``
B       ``axi_bready``                                                        ``axi_bid[3:0]``, ``bresp[1:0]``,
                                                                              ``bvalid``
AR      ``axi_arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``axi_arready``
        ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``,
        ``arqos[3:0]``, ``arvalid``
R       ``axi_rready``                                                        ``axi_rid[3:0]``,
                                                                              ``rdata[511:0]``, ``rresp[1:0]``,
                                                                              ``rlast``, ``rvalid``
======= ===================================================================== =================================

``axi_awlen``, ``awsize``, ``awburst``, ``awlock``, ``wlast``, ``arsize``, ``arburst`` and ``arlock`` are
constants, because a write is always a single-beat burst of 64 bytes and a fetch an INCR burst of 64-byte beats.
``axi_bresp[0]`` and ``axi_rresp[0]`` are not read. ``axi_rready`` rises only in the cycle after an R beat is
first offered, and not in the two cycles after a beat is written into the read FIFO, so the unit takes at most
one kept R beat in three ``clk_noc`` cycles. A beat that it drops does not hold the ready, so dropped beats can be
taken one in two cycles. All valids and readies are low while ``rst_noc_n`` is asserted.

No register of the unit is reachable from the NoC. The AXI attributes and the address offsets of the partitions
are set in-band, by configuration packets on the sub-streams, before the traffic that needs them.

JTAG, test, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock and reset pins, ``jtag_tck`` and ``jtag_trst_n`` among them, lie in the group west of the AXI port, at
x = 666.6 to 670.4 um, and the other JTAG and test pins east of it, at x = 820.6 to 829.7 um.

.. list-table::
   :header-rows: 1
   :widths: 24 6 16 54

   * - Pin
     - Dir
     - Clock
     - Budget outside
   * - ``clk_core``, ``clk_noc``, ``jtag_tck``, ``clk_test``
     - in
     - itself
     - driven by BUFx4_ASAP7_75t_R (Clocks)
   * - ``rst_core_n``, ``rst_noc_n``, ``jtag_trst_n``
     - in
     - none
     - asserted asynchronously. The route inside is bounded by 888.9 ps, 800 ps and 20 ns from the pin, with
       no hold check: for ``rst_core_n`` to its synchronizers' reset pins, for ``rst_noc_n`` through its
       synchronizers' asynchronous clear to every register and output that the NoC reset reaches, and for
       ``jtag_trst_n`` through the TAP's registers. In mode ``shift`` they are plain inputs with 2,000 ps outside
       on ``clk_test``.
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - ``jtag_tck``
     - 5 ns after the falling edge of TCK, on which the probe launches them
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - 5 ns before the rising edge, on which the probe samples it. TDO changes on the falling edge.
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - static in each mode, 0 in ``func`` and 1 in ``shift``, changed only with the clocks stopped
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - ``clk_test``
     - 2,000 ps (40% of the period) in mode ``shift``. In ``func`` only hold is checked, on the clock of the chain
       with 40% of its period outside (355.6 ps on ``clk_core`` for chains 0 to 33, 320 ps on ``clk_noc`` for
       chain 34 and 8 ns on ``jtag_tck`` for chain 35).

Half of each 10 ns phase of TCK is given to the probe and its cable, which leaves 5 ns inside for either path.

Clocks
------

============== =========== =========== ===================== ==========================================
Clock          Period      Frequency   Mode                  Domain
============== =========== =========== ===================== ==========================================
``clk_core``   888.889 ps  1.125 GHz   ``func``              partitions and the core side of the top
``clk_noc``    800 ps      1.25 GHz    ``func``              AXI side, asynchronous to the other clocks
``jtag_tck``   20 ns       50 MHz      ``func``              TAP, asynchronous, may be stopped
``clk_test``   5 ns        200 MHz     ``shift`` only        all domains, through the clock muxes
============== =========== =========== ===================== ==========================================

Setup uncertainty is 3% of the period and hold uncertainty 8 ps on all clocks. ``clk_test`` may be stopped in
mode ``func``. The unit's timing models carry only the clock arrivals at the partitions' clock pins as their
tree paths (What the views leave out), so the insertion delays are given here, as measured. The port budgets
count from the mean register arrival of their clock, so the cluster must clock the engine's flops at that
arrival, or the difference comes off the 578 ps of the sub-streams or the 360 ps of AXI.

Partition
~~~~~~~~~

The partition's figures are those of its final views of run P12, counted from its ``clk`` pin. The mean is what
the top's clock is balanced to. The Liberty model gives only the fastest and slowest tree paths.

========= ===================== ============================= ============================= ====================
Corner    Mean register arrival Liberty min tree path         Liberty max tree path         P12 sign-off mean
                                (rise, fall)                  (rise, fall)
========= ===================== ============================= ============================= ====================
SS        259.93 ps             212.4, 227.5 ps               317.7, 337.1 ps               288.6 ps
TT        195.81 ps             163.0, 170.9 ps               239.9, 251.5 ps               212.2 ps
FF        158.83 ps             134.6, 139.3 ps               200.8, 206.3 ps               169.0 ps
========= ===================== ============================= ============================= ====================

The views are written without derates and without a driver on the clock pin. The sign-off command reads the mean
under the constraints of mode ``func``, which also drive the clock port with a BUFx4.

Top
~~~

The top's figures are those of run U25, from the clock arrivals that a sign-off run of its slack and electrical
checks reports for every register of the top at each corner, counted from the unit's clock pins with the
constraints' BUFx4 on them. Sign-off times
the partitions by their Liberty views, so their registers are in none of these figures.

.. list-table::
   :header-rows: 1
   :widths: 31 9 20 20 20

   * - Registers of the top
     - Count
     - SS, mean (range)
     - TT, mean (range)
     - FF, mean (range)
   * - ``clk_core``, all
     - 12,273
     - 835.5 (797.5 to 925.5) ps
     - 635.3 (605.4 to 706.8) ps
     - 519.1 (493.4 to 577.9) ps
   * - ``clk_core``, sub-stream edge registers (``g_spine[*].u_edge``)
     - 1,552
     - 831.1 (797.5 to 863.3) ps
     - 626.7 (605.4 to 648.4) ps
     - 508.4 (493.4 to 525.9) ps
   * - ``clk_noc``
     - 2,515
     - 423.7 (394.2 to 453.3) ps
     - 309.6 (288.7 to 332.6) ps
     - 245.2 (229.1 to 265.0) ps
   * - ``jtag_tck``
     - 162
     - 339.6 (231.6 to 381.8) ps
     - 259.8 (165.5 to 290.7) ps
     - 215.2 (128.6 to 248.9) ps
   * - ``clk_test``, mode ``shift``
     - 14,950
     - 894.4 (849.0 to 1,070.1) ps
     - 668.6 (633.2 to 767.1) ps
     - 538.6 (486.2 to 604.4) ps

Sign-off does not time the partitions flat, so the mean arrival at each partition's registers comes from the
project's flat timing check, run in mode ``func`` at SS on U25's sign-off netlist and extraction with P12's.
Beside it stand the mean over the 194 edge registers under each partition, from the sign-off figures above, and
the arrival at each partition's clock pin at SS, timed on the hand-off set's netlist and SPEF with P12's views
under the constraints of mode ``func`` without derates (late, rising edge). The pin's arrival plus the partition's
own mean (259.93 ps) falls 2.3 to 4.1 ps short of the flat mean at seven partitions and 13.7 ps short at
partition 4, which the flat timing clocks later than that estimate.

=================================== ======== ======== ======== ======== ======== ======== ======== ========
U25                                 0        1        2        3        4        5        6        7
=================================== ======== ======== ======== ======== ======== ======== ======== ========
edge registers, mean at SS, ps      832.1    839.5    844.1    835.0    833.2    822.3    827.4    815.1
edge registers, mean at FF, ps      505.1    507.3    514.9    510.1    513.6    506.6    507.3    501.9
partition clock pin at SS, ps       569.6    577.0    569.7    625.5    556.7    570.9    582.1    581.4
partition registers, mean at SS, ps 833.2    840.6    831.9    889.5    830.3    833.1    845.8    845.2
=================================== ======== ======== ======== ======== ======== ======== ======== ========

Partition 3's pin comes 43 to 69 ps after the others, and its registers 54.2 ps after the mean of the top's own
registers (835.3 ps). Its balance chain had no stage left to take out when the first ECO pass read it on sign-off's
extraction of U18 (874.2 ps at SS for its registers against a target of 826.1 ps). Partition 4's pin comes 15.9 ps
earlier than in U19. Its tap, ``clk_core_trunk_l3_4_1``, is one of the clock buffers that the fourth pass moved off
a shared rail.

Sign-off's clocks check passes every item on U25. Its port-register skew at SS is 38.0 ps on ``clk_core`` against
44.4 ps, 29.6 ps on ``clk_noc`` against 40 ps and 108.1 ps on ``jtag_tck``, the port window of ``clk_test`` in mode
``shift`` 175.1 ps against 250 ps, and the worst clock-pin slew 50.9 ps at TT against 60 ps.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock leaves its mux at the pin group and runs on a trunk to the centre of the die (x = 745.5 um). From
there it splits three times into two branches of equal length, driver and load (369.8, 184.9 and 92.4 um), to eight
taps, one under the centre of each partition. The clock stage builds the trunk under a rule of twice the minimum
width and spacing. The rule is taken off every clock net, the trunk's included, before routing, and the later
balances time the trunk at minimum width. Each tap drives its partition's clock pin, a root for the registers of
its region and a root for the region's clock gates, and the tree builder works only below the roots. The mid-edge
logic (merge, FIFOs, read return, configuration, link reset and BIST controller) is a separate region, in four
groups by location, each hanging from its nearest tap. Clock gates are copied by the location of their registers,
at most 24 registers within 40 um a copy and none across two regions. A balance step puts a chain of BUFx4 in front
of each region root, partition pin and gate. It brings each to the latest figure at the clock stage, then to the
core's mean by whole stages on a global route of the placed tree (the balance stage, 881.4 ps at SS), and again in
the first ECO pass, on sign-off's extraction of the routed layout at SS and FF (826.1 ps at SS and 517.2 ps at FF).
These figures are U18's, whose stages up to the second ECO pass U25 shares. The NoC and TCK trees start beside
their muxes, and in mode ``shift`` a chain on the ``clk_test`` input of each of those muxes brings them to the
core's arrival. The second ECO pass repairs on sign-off's extraction of the first without touching the clock.

Each later pass reads sign-off's extraction of the one before. The third moves clock pins for the setup misses left
at SS, by chains of buffers in front of capturing registers and by moving launching registers up their tree, and
cuts buffer detours short. The fourth first moves a clock buffer 5 um along its row where it shares a rail with
another and the two drive 140 um of wire or more, puts hold room in front of registers that take a chain, and then
repeats the third. The fifth repeats the fourth and tries every register that launches a remaining setup miss. The
sixth only repairs, by sizing and threshold swaps for setup and with hold buffers. U25 took the third and fourth
passes in run U23, the fifth in run U24 and the sixth in its own run. In U23 the third pass made 17 chains of 26
buffers and moved six launching registers, and the fourth moved six clock buffers, partition 4's trunk tap
``clk_core_trunk_l3_4_1`` among them, made 5 chains of 6 buffers and moved one launching register. In U24 the fifth
put one stage in front of each of two registers and moved two launching registers one buffer earlier. In U25 the
sixth resized 28 cells and inserted 65 hold buffers, and these are all that set U25 apart from U24. The
specification (Clock distribution of the top) gives the design and its budgets.

Resets
------

Each clock domain has a reset pin, asserted asynchronously and released synchronously. ``rst_core_n`` and
``rst_noc_n`` are released through two-stage synchronizers in their domain, and each partition takes its reset
from a stage in the spine under it. ``jtag_trst_n`` resets the TAP directly and works with TCK stopped. No port
completes a transfer while the logic behind it is in reset, and each port works in the first cycle after its
reset ends. The resets may be asserted and released in any order.

================= ======================================== =====================================================
Reset             Minimum length                           Clears
================= ======================================== =====================================================
``rst_core_n``    16 ``clk_core`` cycles, ``clk_noc``      partitions, edge registers, the core side of merge
                  running                                  and read return, configuration, BIST engine and
                                                           error counts
``rst_noc_n``     20 ``clk_noc`` cycles, ``clk_core``      the AXI side and the requests that it has taken
                  running                                  from the crossing FIFOs, with those fetches ended
                                                           in error, and the requests still queued in the unit
                                                           presented after the reset
``jtag_trst_n``   10 ns, with or without TCK               the TAP and ``BIST_CTRL``, asynchronously
================= ======================================== =====================================================

The longest task of a reset is the handshake that clears the crossing FIFOs. Its longest case, a NoC reset that
asserts just before or while the core side releases, takes 14.32 ns (17.9 ``clk_noc`` cycles), inside the 20 cycles
(specification, Minimum lengths). What each reset loses is listed in the interface manual (Resets). The AXI
subordinate must be reset with ``rst_noc_n`` or answer no transaction issued before it.

The engine starts each reset with zero credits, and after ``rst_core_n`` is released each receiver returns its 8
credits, the first at the fifth ``clk_core`` edge and the eighth at the twelfth. The reset of the engine is
therefore tied to ``rst_core_n`` by the start-up rule of the interface manual (Credits). A reset controller keeps
the rule if it asserts ``rst_core_n`` whenever it resets the engine, releases the engine first and releases
``rst_core_n`` afterwards. A BIST run is started only with the engine in reset and holding no credits, and it is
followed by a ``rst_core_n`` pulse released in the same order.

Test access
-----------

================= ======================= =======================================================
Mode              ``test_mode, scan_en``  Clocks
================= ======================= =======================================================
``func``          0, 0                    ``clk_core``, ``clk_noc``, ``jtag_tck``
``shift``         1, 1                    ``clk_test`` into all domains, resets from their pins
================= ======================= =======================================================

There is no capture mode, so the chains are timed for shift alone. Leaving mode ``shift``, all domains are in
reset.

Scan chains
~~~~~~~~~~~

The unit has 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``, all shifted by ``clk_test`` in mode
``shift``. A chain holds the flops of one clock domain. The chains are stitched by location after placement, so
their lengths belong to the layout.

================= ======================= ===================== ====================================
Chains            Level                   Domain                Flops
================= ======================= ===================== ====================================
0 to 31           partition p, chain c,   ``clk_core``          2,664 or 2,665 each (P12)
                  as chain 4p + c
32, 33            top                     ``clk_core``          6,126 and 6,127 (U25)
34                top                     ``clk_noc``           2,513 (U25)
35                top                     ``jtag_tck``          100 (U25)
================= ======================= ===================== ====================================

The longest chain sets a load at 6,127 ``clk_test`` cycles (30.6 us). The scan flops have only an inverting
output, so a chain of L flops gives at ``scan_out`` the bit shifted in L cycles earlier, inverted when L is odd.
The TAP's asynchronously reset flops are on no chain. The scan shift simulation (``make scan-shift``, function
only) passes through all 36 chains of U25's final netlist with P12's, 18,447 bits compared on each chain and none
lost or flipped, and through the 4 chains of P12's netlist alone. Both broken copies of ``make scan-shift-fails``
are rejected on U25 and P12.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value ``0001``) and no boundary register,
and it can be placed in the chip's JTAG chain. ``BYPASS`` is loaded by Test-Logic-Reset. ``jtag_tdo`` is driven in
all TAP states, without an output enable, and it is 0 from ``jtag_trst_n`` until the first Capture state.

=============== ========== ======================== ===========================================================
Instruction     Code       Data register            Fields
=============== ========== ======================== ===========================================================
``BIST_CTRL``   ``1000``   3 bits, read and write   0 start, 2:1 background
``BIST_STATUS`` ``1001``   34 bits, read only       0 busy, 1 done, 33:2 fail flag of SRAM 4p + s
``ERR_STATUS``  ``1010``   16 bits, read only       7:0 AXI write error count, 15:8 read error count
``BYPASS``      others     1 bit
=============== ========== ======================== ===========================================================

BIST
~~~~

A change of ``start`` from 0 to 1 in Update-DR starts a March C- run over all 32 SRAMs, one SRAM position at a
time in all eight partitions at once (s = 0 tail 0, 1 page 0, 2 page 1, 3 tail 1). March C- makes 10 accesses a
word, so one background takes 10 x (2 x 64 + 2 x 256) = 6,400 ``clk_core`` cycles (5.7 us). Bit 1 of the
background selects a checkerboard. At the end ``done`` is set with the fail flags stable, and one flag for each
SRAM reports whether any read of it failed. A run needs ``clk_core`` running. It holds the functional logic of
the partitions and of the merge in reset until the next ``rst_core_n`` pulse, and it erases all open groups and
queued requests. Writes and fetches may still be presented on AXI for 24 ``clk_core`` cycles after the Update-DR,
and one write then waiting on AW may follow.

On the final netlists of U25 and P12 (``make bist``, function only, without delays) the first access came 38
``clk_core`` cycles after the Update-DR and the last 6,437, and ``done`` was read 6,681 cycles after it. The
clean and checkerboard runs passed with fail flags ``00000000``, and five planted stuck and coupling faults in
five partitions were each reported on the flag of its SRAM (``80208401``). The failing case of
``make bist-fails``, which expects SRAM 12's flag in place of SRAM 15's, fails as it must and names SRAMs
``00009000``.

Power
-----

The unit has one supply, VDD at 0.7 V nominal, with VSS. Its supply pins are the M9 straps of both nets, 186 of
each, 1.6 um wide and running north to south over the whole core, on a pitch of 8 um for each net with the two
nets 4 um apart. Below them the M8 mesh and the M7 straps over the partitions feed the partitions' M6 pins. The
partition's supply pins are the sites where those straps land, 486 on VDD and 459 on VSS, on columns 10 um apart.

Bump map
~~~~~~~~

Bumps on a 50 um pitch cover the whole unit in a checkerboard of 30 columns by 5 rows, 75 on each net, with pads of
16 um. The array is centred on the die of U25, whose sign-off reads this map.

=========================== ========================================================
Item                        Value
=========================== ========================================================
column i (0 to 29)          x = 20.50 + 50 i um
row j (0 to 4)              y = 8.27 + 50 j um
net                         VDD where i + j is even, VSS where it is odd
landing                     each M9 strap of the bump's net under its pad, one point
                            per 2 um along the strap, 1,140 points for each net
=========================== ========================================================

The landing points are the sources of the top's IR analysis. They are written from the power grid by
``make unit-bumps`` and kept with the sign-off configuration (signoff/vcq_unit.bumps.toml). A bump map that
differs from this one needs a new analysis.

IR drop
~~~~~~~

The limit is 21 mV per rail at 1.25 times the power-virus power, counted from the bump sites. Drop in the bumps,
package and board is outside it and belongs to the chip. Static drop scales with current, so at the virus power
the limit is 16.8 mV, shared equally by the levels, 8.4 mV (1.2% of 0.7 V) in the partition from its feed sites
and 8.4 mV at the top from the bumps to the feed sites and to the top level's cells.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Drop at the virus power
     - Run
     - VDD
     - VSS
     - Limit
   * - partition, from its feed sites (51.9 mW at TT)
     - P12
     - 2.94 mV (0.42%)
     - 2.95 mV (0.42%)
     - 8.4 mV
   * - top, worst at the top level's cells (447.3 mW for the unit)
     - U25
     - 6.42 mV (0.92%)
     - 6.41 mV (0.92%)
     - 8.4 mV
   * - top, at the partitions' feed sites, worst partition
     - U25
     - 2.16 mV (``u_part5``)
     - 1.94 mV (``u_part3``)
     -
   * - both levels at 1.25 times, worst partition
     - U25 with P12
     - 6.37 mV (``u_part5``)
     - 6.12 mV (``u_part3``)
     - 21 mV
   * - top level's cells at 1.25 times
     - U25
     - 8.03 mV
     - 8.01 mV
     - 10.5 mV

U25's figures are those of U24 to within 0.01 mV, since the sixth pass only resized 28 cells and added 65
hold buffers.

The partition's worst drops are at the supply pins of ``u_tail0`` (41.7, 122.4 um). The top's worst drop on VDD is
at ``clkbuf_leaf_7_clk_core_region4_net`` (839.5, 40.8 um), a leaf buffer of region 4 among the mid-edge logic, and
on VSS at ``clkbuf_0_clk_core_gates4_net`` (841.2, 43.7 um), the root of partition 4's gate tree beside it. U25's
VDD figure lies 2.0 mV under the level's 8.4 mV. Before the fourth pass moved clock buffers off shared rails, the
worst point was two trunk buffers stacked in two rows at x = 838 um, ``clk_core_trunk_l1_4_1`` and
``clk_core_trunk_l3_4_1``, at 8.10 mV on VDD in U19 and 8.08 mV in U22. The drop at the feed sites and the sum over
both levels are those of ``make ir-whole`` on U25 with P12, which adds the top's drop at each partition's feed sites
to the partition's own and scales the sum by 1.25. Its worst, on VDD at ``u_part5``, is 1.25 x (2.16 + 2.94 mV) =
6.37 mV against 21 mV. The virus power holds the SRAMs at the specification's estimate of 3.5 mW for a 64x256 and
2.0 mW for a 256x64 on top of the about 3.2 mW that their Liberty gives (23.8 mW of the partition's 51.9 mW), so the
IR figures rest on an estimate, which is the conservative side. The hot-spot work has been done at the partition
(P10 onward) and at the top (the fourth ECO pass, from U23 onward).

What the views leave out
------------------------

* The top's Liberty models hold timing alone and only at the unit's boundary. The models of U25's set have, at
  each corner, 2,084 setup arcs on 2,079 inputs (one of them on the falling edge of ``jtag_tck``, at
  ``jtag_trst_n``) and 2,115 hold arcs on 2,112 inputs, clock-to-output arcs on 744 outputs (``jtag_tdo`` on the
  falling edge), 10 combinational arcs from ``rst_noc_n`` and ``test_mode`` to the five AXI valid and ready
  outputs, and a minimum and maximum tree path on each of ``clk_core``, ``clk_noc`` and ``jtag_tck``, which has
  one of each for either edge of its registers. No
  path between two registers of the unit is in them, so a cluster that times the unit by its models sees none
  of its internal setup and hold, its crossings or the two-cycle read-return path. A flat timing from the
  netlists, SPEF and SDC of both levels is the complete analysis.
* Each check of the top's models is one value, found at the slews of the writing session, and each
  clock-to-output arc has the late delay only, on a load axis taken from the port's driver. A hold check at the
  cluster's receiving register therefore reads the output later than it is, by 25.5 ps at SS, 17.8 ps at TT and
  13.2 ps at FF on ``ss0_credit`` (U25 with P12).
* The tree paths of ``clk_core`` in the top's models are the arrivals at the earliest and latest partition clock
  pin, 538.6 ps (``u_part4``) and 618.2 ps (``u_part3``) for a rising edge at SS in U25, without the partitions'
  own tree of 212.4 to 317.7 ps. They do not bound the unit's register arrivals, which the Clocks section gives.
  Nine of the twelve ``clk_core`` values equal the earliest or latest partition clock pin's arrival, timed on the
  set's netlist and SPEF with P12's views, without derates and, as the models are written, without a driver on
  the clock port. The other three are no arrival at a partition clock pin. The maximum tree path for a falling
  edge is 1,026.9 ps at SS and 762.6 ps at TT, against 577.1 and 454.5 ps for the minimum, while the latest pin
  comes 657.1 and 508.2 ps after the falling edge (``u_part3``). At FF the minimum for a rising edge (485.3 ps)
  lies above the maximum (392.5 ps), while the earliest pin comes 351.5 ps after the edge (``u_part0``). With the
  constraints' BUFx4 on the clock port, the latest pin comes 665.1 ps after a falling edge at SS and 395.4 ps after
  a rising edge at FF. The same three values were wrong in U19's set, by about the same amounts. The cluster must
  not rely on them.
* The cluster's derates apply to a whole arc of the top's models, the unit's clock tree included (about 830 ps
  to an edge register at SS in U25), and the part of that tree that launch and capture share is not credited
  back.
* The top's models hold mode ``func`` from the flow's constraints, so ``scan_en`` and ``test_mode`` have
  ordinary arcs against one period of each clock, and the maximum delays of the SDC (resets, crossings,
  ``scan_en`` and ``test_mode``) are not carried as such. Mode ``shift`` has no model, and ``clk_test`` has no
  arc. The 21 constant AXI output bits (``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_arsize``,
  ``axi_arburst``, ``axi_arlock``, ``axi_awlock`` and ``axi_wlast``) and the inputs ``axi_bresp[0]`` and
  ``axi_rresp[0]``, which nothing reads, have no arcs. The model's ``area`` (115,677.2 um2) is the sum of the
  top's cells and the partitions' models, not the outline, which the LEF gives.
* The SRAMs (``fakeram7_64x256``, ``fakeram_256x64``) have only a typical timing view, which is used at all corners
  with a 10% derate. ``vcq_part_slow.lib`` and ``vcq_part_fast.lib`` are therefore estimates, and so are the arcs
  of ``vcq_part_typical.lib`` and the figures in these notes on paths through an SRAM, such as P12's setup of
  +15.8 ps at SS into the write data of ``u_tail1``. Top figures read with the partition's slow and fast views
  rest on them as well.
* The partition's Liberty models hold timing alone. Setup and hold arcs on 469 input pins and clock-to-output
  arcs on 78 output pins are relative to ``clk``, and ``clk`` has only its minimum and maximum tree paths. They
  have no power data and no ``pg_pin`` groups, and VDD and VSS appear as input pins without arcs. ``test_mode``
  and ``rx_hdr[46:40]``, which nothing reads, have no arcs. The models are written for mode ``func`` from the
  flow's constraints, in which ``scan_en`` is free, without derates (the top applies them) and without a
  driver on the clock pin. Their ``area`` (13,160.0 um2) is not the outline, which the LEF gives as 175.986 x
  146.880 um.
* The LEF has no antenna data. ASAP7 has no antenna rules, and the sign-off command's antenna check does not
  apply to the kit. The partition's abstract blocks M1 to M6 over nearly its whole area.
* The kit has no layout for the SRAMs, so their cells are empty in both GDS files, and DRC and LVS do not see
  inside them.
* The netlists hold the SRAMs as macro cells. The project simulates them with behavioural models written for it,
  because the platform's 256x64 model ORs writes into the stored word and the 64x256 has none.
* The three SPEF files of a level are one extraction at the kit's only extraction corner.
* The top's SDC contains the two-cycle path of the read-return data into the partitions (specification, Top
  level). A flat timing of the cluster must keep it, and it rests on a bench assertion, not on timing.
* The sign-off command times the partitions by their views, while the project's flat timing reads them flat, and the
  worst paths can differ (in U8, setup of -233.7 ps at the east read return into ``u_part7/rr_data[23]`` by sign-off
  and of -324.4 ps into ``u_part7`` by flat timing). On U25 with P12 both give setup +1.1 ps at SS on the same path,
  into ``axi_awaddr[38]``, and hold +3.3 ps at SS. The partition's hold of +7.1 ps at FF (P12) is above the
  4 to 6 ps by which flat timing of a top on this kit read worse than a block alone (P8).

Status
------

Neither level is signed off. The partition (P12) is held open by the ``forced_alloc`` bench test alone. The top's
U25 passes every check of its sign-off but levels, which reads the partition's open verdict (SIGNOFF OPEN, 30
checks passing). Of the project's own checks, the flat timing at SS misses its port-clock limit on ``clk_core`` by
0.7 ps on 6 edge registers, since it counts from the mean over every core register with the partitions' own
(842.6 ps, against 835.3 ps for the top's own), which partition 3's late clock pin raises.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Run
     - Result
   * - partition sign-off
     - P12 (flow 4c8af0b)
     - Setup +15.8 ps at SS (estimate, into an SRAM), hold +7.1 ps at FF, port skew 36.3 ps, worst slew
       283.7 ps, IR 2.94 mV on VDD and 2.95 mV on VSS at virus power, DRC (54 of the die's 270 windows) and LVS
       clean. Every check passes but bench, coverage, mutants and gatesim, which are open on the
       ``forced_alloc`` rows of the pending list. Its first run ended in SIGNOFF FAIL, since the list it read
       still held a row for the partition's slack, under which nothing failed; run again on the present list
       from the checkout at 4f22690, it ended SIGNOFF OPEN with 26 checks passing.
   * - partition bench on the present RTL
     - P12
     - the ``forced_alloc`` test fails because no forced allocation occurs, so the partition's bench is open and
       its coverage and mutants are not judged. The other 14 bench runs and 22 gate-level items pass.
   * - top sign-off, slack and electrical
     - U25 (flow 879d8ad with d93e719)
     - every slack item passes at every mode and corner. Worst setup +1.1 ps at SS (``u_axi_write.select[8]``
       into ``axi_awaddr[38]``), worst hold +1.2 ps at FF in ``func`` and +1.4 ps at FF in ``shift``
       (``scan_in[33]``). Electrical passes 13 of 13 items, worst slew 311.1 ps against 320 ps at the SE pin of a
       lane gate, worst capacitance 15.3 fF.
   * - top sign-off, full
     - U25 (from the checkout of 442699a)
     - SIGNOFF OPEN, 30 checks passing, levels open on the partition's listed ``forced_alloc`` rows. Slack, clocks
       (clock-pin slew 50.9 ps, every port-register item), electrical, IR (VDD 6.42 mV, VSS 6.41 mV), DRC (660 of
       the die's 3,300 windows), LVS, routing, bench 18 of 18, coverage, mutants (27 of 30, 20 of 20) and gatesim
       24 of 24 pass.
   * - flat timing of both levels, every mode and corner
     - U25 with P12
     - setup +1.1 ps and hold +3.3 ps in ``func`` at SS. Its port-clock item fails on ``clk_core``: 6 of the
       1,552 edge registers lie more than 44.4 ps from the mean over all ``clk_core`` registers with the
       partitions' own (842.6 ps), the worst ``g_spine[5].u_edge.rx_data[15]`` at 797.5 ps, 45.1 ps off.
       ``clk_noc`` (29.6 ps), ``jtag_tck`` and every partition's port registers (36.3 ps at most) pass. At FF its
       output hold misses by 3.3 ps on 3 outputs in ``func`` and by 11.2 ps on 25 in ``shift``, counted from the
       same mean, where sign-off reads +5.5 and +2.2 ps. Mode ``shift`` at SS passes.
   * - credit loop
     - U25 with P12
     - 2 register stages in each partition, against 4
   * - static IR drop over both levels
     - U25 with P12
     - ``make ir-whole`` passes, worst 6.37 mV on VDD at ``u_part5`` against 21 mV.
   * - top ECO with the clock balanced again
     - U25
     - six passes, the third to fifth moving clock pins and the fourth clock buffers (Clock distribution)
   * - scan shift simulation
     - U25 with P12
     - passes through all 36 chains, and through the partition's 4 alone. Both broken copies are rejected.
   * - BIST on the final netlists
     - U25 with P12
     - clean and checkerboard runs pass, five planted faults reported on their SRAMs' flags, the run that
       expects a wrong SRAM rejected
   * - IR hot-spot work
     - P10 onward, U23 onward
     - done at the partition (hot-spot grid, VDD from 5.01 to 2.94 mV) and at the top (clock buffers moved off
       shared rails, VDD from 8.08 mV in U22 to 6.42 mV in U24 and U25)
   * - hand-off views
     - U25 and P12
     - built by ``make handoff`` at 442699a
   * - ``make signoff`` of both levels in one pass
     - none
     - not run
