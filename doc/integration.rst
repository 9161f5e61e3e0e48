Mombasa-VCQ integration notes
=============================

Mombasa-VCQ is delivered to the attention cluster as one hard block, ``vcq_unit``, which contains the eight
partitions ``u_part0`` (west) to ``u_part7`` (east), copies of the hardened ``vcq_part``, above a spine band that
holds the top level's logic. The unit is built in ASAP7 for 1.125 GHz at the SS corner. The die of run U8 is
1,490.994 x 216.540 um, with the partitions on a pitch of 184.896 um at y = 67.392 um, all signal pins on the
south edge, signals routed on M1 to M7 and the power meshes on M8 and M9 over the whole die. The cluster has no
routing resource over the unit. The ports and protocols are given in the interface manual and the design in
the specification. The unit is not signed off (Status).

Views
-----

``make handoff`` writes the views of both levels into build/handoff from the final database of each level,
with a short README that lists them.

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
it and the partition's SPEF once for each instance. The top's written SDC holds each port delay with the mean
clock arrival of the layout at SS added to it (inputs) or taken from it (outputs), as the project's sign-off
constraints take it at each corner; the partition's names as ``-reference_pin`` the register clock pin nearest
the mean. Either belongs to its layout and is written again with each one.

The top's timing models are written in mode ``func`` from the flow's constraints, which leave ``scan_en`` and
``test_mode`` free and put no driver on the clock ports, and without derates, as the partition's are. Their
arcs count from the unit's clock ports and contain the unit's clock tree, so the cluster must read them with a
propagated clock. With an ideal clock OpenSTA takes the model's tree path off every check, which at SS moves
an edge register's setup by 497.9 ps and its hold by 618.0 ps.

The rule for the top's models has been run on U8's final database and SPEF with P8's final views, one
OpenROAD session of about 1 minute 45 seconds and 4.7 GB for each corner. Each model reads in OpenSTA, and
its pins are the unit's 2,886 signal ports with VDD and VSS. One input and one output were timed through the
models, with a propagated clock and nothing ahead of the clock port, and flat on the netlists and flow
parasitics of U8 and P8, both without derates. The setup and hold of ``ss0_data[0]`` are those of its edge
register ``g_spine[0].u_edge.rx_data[0]``, and the output is ``ss0_credit`` from ``g_spine[0].u_edge.credit_n``
into 5 fF. The rise figures are:

======= ======================== ======================== ============================ ============================
Corner  ``ss0_data[0]`` setup    ``ss0_data[0]`` hold     ``ss0_credit``, late         ``ss0_credit``, early
        model / flat             model / flat             model / flat                 model / flat
======= ======================== ======================== ============================ ============================
SS      -630.0 / -628.2 ps       669.0 / 667.5 ps         928.8 / 927.9 ps             928.8 / 908.6 ps
TT      -492.2 / -490.5 ps       518.5 / 516.9 ps         702.2 / 701.1 ps             702.2 / 687.3 ps
FF      -409.0 / -407.8 ps       429.3 / 428.2 ps         570.4 / 569.8 ps             570.4 / 559.4 ps
======= ======================== ======================== ============================ ============================

The difference lies in the edge register's clock, which arrives 1.1 to 1.8 ps later in the model's session
than in the flat timing. The fall figures differ by the same amounts. The models have no early clock-to-output
delay (What the views leave out).

No hand-off set has been written yet. The final databases that exist are those of run P8 (the signed-off
partition, with its final views) and run U8 (the top, routed on P8's views and GDS), so a set written from
them would be P8's and U8's. The flow has changed since both runs. The partition's hold repair, slew margin and
finish changed after P8, and the top now finishes from an ECO stage that balances its clock again on
sign-off's extraction, which no run has been through. ``make handoff`` on the present commit therefore rebuilds
the partition from its clock stage, and the top again on the new views through its ECO, before
it writes any view. The set will then come from those runs, which need a sign-off of their own.

The IR maps and the BIST record are kept with the run records and are not part of the set. The maps are the
partition's of run P6 (P8's worst drops differ from them by at most 0.03 mV) and the top's of run U8, all
taken before any hot-spot work. The BIST record is that of the final netlists of U6 and P6 (Test).

Pins
----

All 2,886 signal pins are M5 shapes on the south edge. VDD and VSS are M9 straps over the whole die (Power). The
port budgets below are the time outside the unit, counted from the mean clock arrival at the unit's registers of
the port's clock, with all minimum delays at 0. The unit's sign-off applies its 5% OCV to its own port registers'
clock and the path inside, not to the outside delay, which must hold the other side's own variation. The inputs are timed as driven by BUFx4_ASAP7_75t_R and the
outputs as loaded with 5 fF, so the cluster must buffer each port close to its pin. Positions are those of run
U8, in um from the west edge.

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
``ss0``    60.4 to 137.1           10.4 to 186.4
``ss1``    246.1 to 321.0          195.3 to 371.3
``ss2``    427.6 to 502.0          380.2 to 556.1
``ss3``    608.8 to 666.5          565.1 to 741.0
``ss4``    829.8 to 870.2          750.0 to 925.9
``ss5``    984.8 to 1,058.6        934.8 to 1,110.8
``ss6``    1,168.9 to 1,243.4      1,119.7 to 1,295.7
``ss7``    1,352.6 to 1,426.2      1,304.6 to 1,480.6
========== ======================= =======================

The receive buffer of each partition has 8 slots, and a credit is at ``ss<p>_credit`` 2 cycles after its slot is
freed, against the 4 that the interface manual (Credits) allows. The project's credit-loop check finds these 2
register stages in all eight partitions of U8's final netlists. The 8 slots cover a round trip of 8 cycles, of
which the unit takes 5 and the engine at least one (specification, Performance). A register between the engine and
the unit on either path, or an engine that takes more than one cycle to turn a credit into a beat, spends the other
2, and beyond them the stream runs below full rate. As built, with 4 lanes, a partition takes a beat in two cycles
at full rate, and the 8 slots then cover a round trip of 16 cycles.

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
first offered, so the unit takes at most one R beat in two ``clk_noc`` cycles. All valids and readies are
low while ``rst_noc_n`` is asserted.

No register of the unit is reachable from the NoC. The AXI attributes and the address offsets of the partitions
are set in-band, by configuration packets on the sub-streams, before the traffic that needs them.

JTAG, test, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock and reset pins lie in the group west of the AXI port, at x = 666.6 to 667.2 um, and the JTAG and test
pins east of it, at x = 820.6 to 829.7 um.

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
       no hold check. In mode ``shift`` they are plain inputs with 2,000 ps outside on ``clk_test``.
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

The partition's figures are those of its final views of run P8, counted from its ``clk`` pin. The mean is what
the top's clock is balanced to. The Liberty model gives only the fastest and slowest tree paths.

========= ===================== ============================= ============================= ====================
Corner    Mean register arrival Liberty min tree path         Liberty max tree path         P8 sign-off mean
                                (rise, fall)                  (rise, fall)
========= ===================== ============================= ============================= ====================
SS        259.48 ps             208.8, 224.1 ps               313.4, 341.7 ps               287.9 ps
TT        195.35 ps             160.5, 168.4 ps               236.5, 248.0 ps               211.6 ps
FF        158.41 ps             132.7, 137.3 ps               198.4, 203.8 ps               168.5 ps
========= ===================== ============================= ============================= ====================

The views are written without derates and without a driver on the clock pin. The sign-off command reads the mean
under the constraints of mode ``func``, which also drive the clock port with a BUFx4.

Top
~~~

The top's figures are those of run U8 (marked U8), read by the project's port-clock check on the final netlists
with sign-off's parasitics, from the unit's clock pins. The partitions' registers are included in the
``clk_core`` and ``clk_test`` figures. The TT corner was not measured at the top.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Registers
     - Count
     - SS, mean (range), U8
     - FF, mean (range), U8
   * - ``clk_core``, all
     - 96,615
     - 825.5 (733.6 to 940.6) ps
     - 532.5 (432.0 to 630.0) ps
   * - ``clk_core``, the top's own
     -
     - 810.7 ps
     - 487.8 ps
   * - ``clk_core``, sub-stream edge registers
     - 1,552
     - 741.2 to 908.8 ps
     - 463.1 to 584.9 ps
   * - ``clk_noc``
     - 2,515
     - 464.5 (444.1 to 490.9) ps
     - 263.1 (249.8 to 278.4) ps
   * - ``jtag_tck``
     - 162
     - 365.6 (337.0 to 498.5) ps
     - 220.5 (204.0 to 322.9) ps
   * - ``clk_test``, mode ``shift``
     - 99,292
     - 869.0 (651.4 to 989.5) ps
     - 552.8 (357.0 to 655.3) ps

The mean arrival at each partition's registers at SS after routing (U8):

========= ======== ======== ======== ======== ======== ======== ======== ========
Partition 0        1        2        3        4        5        6        7
========= ======== ======== ======== ======== ======== ======== ======== ========
mean, ps  820.4    822.9    871.0    893.9    832.4    813.2    778.7    787.4
========= ======== ======== ======== ======== ======== ======== ======== ========

The clock stage of U8 had balanced all figures within 8 ps of its targets at SS (740.5 ps for ``clk_core``,
454.9 ps for ``clk_noc`` and 335.4 ps for ``jtag_tck``, on placement parasitics). The spread after routing
follows the trunk's branches, and 641 of the 1,552 edge registers lie more than 44.4 ps from the mean (worst
84.3 ps, U8). These figures will change with the ECO's balance, which no run has been through.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock leaves its mux at the pin group and runs on a trunk to the centre of the die (x = 745.5 um). From
there it splits three times into two branches of equal length, driver and load (369.8, 184.9 and 92.4 um), to
eight taps, one under the centre of each partition. Its nets are routed on M4 to M7 under a rule of twice the
minimum width and spacing. Each tap drives its partition's clock pin, a root for the registers of its region and a
root for the region's clock gates, and the tree builder works only below the roots. The mid-edge logic (merge,
FIFOs, read return, configuration, link reset and BIST controller) is a separate region, in four groups by
location, each hanging from its nearest tap. Clock gates are copied by the location of their registers, at most 24
registers a copy and none across two regions. A balance step puts a chain of BUFx4 in front of each region root,
partition pin and gate. At the clock stage it brings each to the latest figure, and in the ECO, on sign-off's
extraction of the routed layout at SS and FF, to its domain's mean. The NoC and TCK trees start beside their muxes,
and in mode ``shift`` a chain on the ``clk_test`` input of each of those muxes brings them to the core's arrival.
U8's clock stage hung the mid-edge region from the trunk's centre, and the grouping by nearest taps has been taken
only to global routing (run U8b). The specification (Clock distribution of the top) gives the design and its
budgets.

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
``rst_noc_n``     16 ``clk_noc`` cycles, ``clk_core``      the AXI side and the requests queued for AXI, with
                  running                                  the write fence opened and outstanding fetches ended
                                                           in error
``jtag_trst_n``   10 ns, with or without TCK               the TAP and ``BIST_CTRL``, asynchronously
================= ======================================== =====================================================

The longest task of a reset is the handshake that clears the crossing FIFOs. Its longest case, a NoC reset that
asserts while the core side is releasing, takes 10.76 ns (13.5 ``clk_noc`` cycles), inside the 16 cycles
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
0 to 31           partition p, chain c,   ``clk_core``          2,664 or 2,665 each (P8)
                  as chain 4p + c
32, 33            top                     ``clk_core``          5,653 and 5,654 (U8)
34                top                     ``clk_noc``           2,513 (U8)
35                top                     ``jtag_tck``          100 (U8)
================= ======================= ===================== ====================================

The longest chain sets a load at 5,654 ``clk_test`` cycles (28.3 us). The scan flops have only an inverting
output, so a chain of L flops gives at ``scan_out`` the bit shifted in L cycles earlier, inverted when L is odd.
The TAP's asynchronously reset flops are on no chain. The scan shift simulation passed through all 36 chains of
U6 with P5's partition, and it has not been run on U8 and P8.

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

On the final netlists of U6 and P6 (``make bist``, function only, without delays) the first access came 38
``clk_core`` cycles after the Update-DR and the last 6,437, and ``done`` was read 6,681 cycles after it. The
clean and checkerboard runs passed, and five planted stuck and coupling faults in five partitions were each
reported on the flag of its SRAM. The BIST has not been run on the netlists of U8 and P8.

Power
-----

The unit has one supply, VDD at 0.7 V nominal, with VSS. Its supply pins are the M9 straps of both nets, 186 of
each, 1.6 um wide and running north to south over the whole core, on a pitch of 8 um for each net with the two
nets 4 um apart. Below them the M8 mesh and the M7 straps over the partitions feed the partitions' M6 pins. The
partition's supply pins are the sites where those straps land, 486 on VDD and 459 on VSS, on columns 10 um apart.

Bump map
~~~~~~~~

Bumps on a 50 um pitch cover the whole unit in a checkerboard of 30 columns by 5 rows, 75 on each net, with pads of
16 um. The array is centred on the die of U8.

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
     - P8
     - 5.01 mV (0.72%)
     - 4.53 mV (0.65%)
     - 8.4 mV
   * - top, worst at the top level's cells (442 mW for the unit)
     - U8
     - 6.58 mV
     - 6.41 mV
     - 8.4 mV
   * - top, at the partitions' feed sites
     - U8
     - 1.79 to 2.15 mV
     - 1.60 to 1.93 mV
     -
   * - both levels at 1.25 times, worst partition
     - U8 with P8
     - 8.96 mV (``u_part5``)
     - 8.06 mV (``u_part3``)
     - 21 mV

The top's worst drop is at ``clk_core_trunk_l1_4_1``, a trunk buffer of the first split at x = 838 um, among the
mid-edge logic. The sum over both levels is that of ``make ir-whole``. The virus power holds the SRAMs at the
specification's estimate of 3.5 mW for a 64x256 and 2.0 mW for a 256x64 on top of the about 3.2 mW that their
Liberty gives (23.8 mW of the partition's 51.9 mW), so the IR figures rest on an estimate, which is the
conservative side. The hot-spot work has not been done.

What the views leave out
------------------------

* The top's Liberty models hold timing alone and only at the unit's boundary. U8's models have 2,083 setup and
  2,115 hold arcs on inputs, clock-to-output arcs on 743 outputs, 10 combinational arcs from ``rst_noc_n`` and
  ``test_mode`` to the AXI valid and ready outputs, and a minimum and maximum tree path on each clock port. No
  path between two registers of the unit is in them, so a cluster that times the unit by its models sees none
  of its internal setup and hold, its crossings or the two-cycle read-return path. A flat timing from the
  netlists, SPEF and SDC of both levels is the complete analysis.
* Each check of the top's models is one value, found at the slews of the writing session, and each
  clock-to-output arc has the late delay only, on a load axis taken from the port's driver. A hold check at the
  cluster's receiving register therefore reads the output later than it is, by 20.2 ps at SS, 14.9 ps at TT and
  11.0 ps at FF on ``ss0_credit`` (U8 with P8).
* The tree paths of ``clk_core`` in the top's models are the arrivals at the earliest and latest partition clock
  pin, 497.9 ps (``u_part6``) and 618.0 ps (``u_part3``) for a rising edge at SS in U8, without the partitions'
  own tree of 208.8 to 313.4 ps. They do not bound the unit's register arrivals, which the Clocks section gives.
* The cluster's derates apply to a whole arc of the top's models, the unit's clock tree included (about 770 ps
  to an edge register at SS), and the part of that tree that launch and capture share is not credited back.
* The top's models hold mode ``func`` from the flow's constraints, so ``scan_en`` and ``test_mode`` have
  ordinary arcs against one period of each clock, and the maximum delays of the SDC (resets, crossings,
  ``scan_en`` and ``test_mode``) are not carried as such. Mode ``shift`` has no model, and ``clk_test`` has no
  arc. The 21 constant AXI output bits (``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_arsize``,
  ``axi_arburst``, ``axi_arlock``, ``axi_awlock`` and ``axi_wlast``) and the inputs ``axi_bresp[0]`` and
  ``axi_rresp[0]``, which nothing reads, have no arcs. The model's ``area`` (114,733.2 um2) is the sum of the
  top's cells and the partitions' models, not the outline, which the LEF gives.
* The SRAMs (``fakeram7_64x256``, ``fakeram_256x64``) have only a typical timing view, which is used at all
  corners with a 10% derate. ``vcq_part_slow.lib`` and ``vcq_part_fast.lib`` are therefore estimates, and so are
  the arcs of ``vcq_part_typical.lib`` and the figures in these notes on paths through an SRAM, such as P8's
  hold of +2.0 ps at FF into ``u_tail1``. Top figures read with the partition's slow and fast views rest on
  them as well.
* The partition's Liberty models hold timing alone. Setup and hold arcs on 469 input pins and clock-to-output
  arcs on 78 output pins are relative to ``clk``, and ``clk`` has only its minimum and maximum tree paths. They
  have no power data and no ``pg_pin`` groups, and VDD and VSS appear as input pins without arcs. ``test_mode``
  and ``rx_hdr[46:40]``, which nothing reads, have no arcs. The models are written for mode ``func`` from the
  flow's constraints, in which ``scan_en`` is free, without derates (the top applies them) and without a
  driver on the clock pin. Their ``area`` (13,159.7 um2) is not the outline, which the LEF gives as 175.986 x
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
* The sign-off command times the partitions by their views, while the project's flat timing reads them flat, and
  the worst paths differ (in U8, setup of -233.7 ps at the east read return into ``u_part7/rr_data[23]`` by
  sign-off and of -324.4 ps into ``u_part7`` by flat timing). The partition's hold of +2.0 ps at FF is under the 4
  to 6 ps by which flat timing of a top on this kit reads worse than a block alone (P8).

Status
------

The partition is signed off. The top is not, and the hand-off set has not been built.
U8 was timed before the read-return data was constrained as a two-cycle path, and the worst setup paths of both
its sign-off and its flat timing lie on that data.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Run
     - Result
   * - partition sign-off
     - P8
     - SIGNOFF PASS, 30 checks (frozen, antenna, levels and faults not applicable). Setup +15.7 ps at SS, hold
       +2.0 ps at FF (estimate), port skew 30.2 ps, no pin over the slew limit, DRC and LVS clean.
   * - partition bench on the present RTL
     - after P8
     - the ``forced_alloc`` test, added after P8, fails because no forced allocation occurs, so the
       partition's bench is open and its coverage and mutants are not judged
   * - partition rebuilt with the later flow
     - none
     - not done
   * - top sign-off
     - U8
     - not signed off. Lock, rebuilt, size, structure, design, equiv, rtl, crossings, placement, grid, lvs,
       macros, power, ir, parasitics and corners pass. Slack fails (setup -233.7 ps at SS, hold -92.7 ps at
       FF, hold -226.7 ps in ``shift``), and so does electrical (22 pins over 320 ps, worst 403.2 ps). Clocks,
       sdc and the later checks had not finished. DRC, gatesim, bench, coverage and mutants were not run.
   * - top RTL bench and mutants
     - U8's RTL
     - 18 of 18 runs pass, mutants 27 of 30 and 20 of 20, run apart from sign-off
   * - top DRC
     - U6
     - passes on U6, not run on U8
   * - flat timing of both levels
     - U8 with P8
     - setup -324.4 ps at SS and +24.0 ps at FF. Hold -64.2 ps at SS and -49.6 ps at FF at the sub-stream
       inputs, -226.1 ps in ``shift``.
   * - port register skew, ``clk_core``
     - U8
     - 84.3 ps against 44.4 ps, 641 of 1,552 over. ``clk_noc`` and ``jtag_tck`` pass.
   * - credit loop
     - U8
     - 2 register stages in each partition, against 4
   * - static IR drop over both levels
     - U8 with P8
     - 8.96 mV against 21 mV
   * - top ECO with the clock balanced again
     - none
     - in the flow, not run
   * - scan shift simulation, 36 chains
     - U6 with P5
     - passes, not run on U8 and P8
   * - BIST on the final netlists
     - U6 with P6
     - passes, not run on U8 and P8
   * - IR hot-spot work
     - none
     - not done, only the maps before it exist
   * - hand-off views
     - none
     - not built
   * - ``make signoff`` of both levels in one pass
     - none
     - not run
