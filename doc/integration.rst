Mombasa-VCQ integration notes
=============================

Mombasa-VCQ is delivered to the attention cluster as one hard block, ``vcq_unit``, with the eight partitions
inside it. These notes give what the cluster must provide around it. The ports and protocols are those of the
interface manual, and the design is described in the specification.

Views
-----

All views are built from a clean checkout by the project's Makefile, from the final routed databases of both
levels.

=================== ===================================================================================
View                Contents
=================== ===================================================================================
GDS                 final layout of ``vcq_unit``, partitions included
LEF                 abstract of ``vcq_unit`` with its size, pins and routing obstructions
Liberty             timing models at SS, TT and FF, with the clock insertion delay of the unit
netlist             final Verilog netlists of ``vcq_unit`` and ``vcq_part``
SPEF                extracted parasitics of both levels at each corner
SDC                 constraints of ``vcq_unit`` for modes ``func`` and ``shift``
IR maps             static drop at the power-virus power, before and after the hot-spot work
BIST record         the BIST run on the final netlist
=================== ===================================================================================

The SRAM macros have only a typical timing view. Timing through them rests on that view, derated by 10%, and is
an estimate.

The flow has so far reached placement at both levels, and none of the views above is built yet. The targets
below exist now. Their results come from placed databases with estimated parasitics, so every timing figure in
them is an estimate.

======================= ==========================================================================================
Target                  Result
======================= ==========================================================================================
``make part-place``     placed partition (``build/vcq_part/placed.odb``), through synthesis, the scan flop swap,
                        floorplan, power grid, and global and detailed placement
``make part-views``     ``build/vcq_part/views``: the abstract ``vcq_part.lef`` and the timing models
                        ``vcq_part_slow.lib``, ``vcq_part_typical.lib`` and ``vcq_part_fast.lib``
``make unit-place``     placed top with the partitions as those views (``build/vcq_unit/placed.odb``)
``make unit-timing``    placed setup timing of the top in mode ``func`` at SS, by path group of the port budgets
                        and spine buses (``build/vcq_unit/reports``)
======================= ==========================================================================================

Each Liberty model of the partition is written in an OpenROAD session of its own. With several corners loaded,
every model would take the clock-to-output of the slow corner, which hides hold misses at the top. The supply pins
of the abstract are the sites where the M7 straps of the top feed the M6 straps of the partition.

Clocks and resets
-----------------

============== ============= ========================================================================
Port           Frequency     Notes
============== ============= ========================================================================
``clk_core``   1.125 GHz     the cluster clock of the projection engine
``clk_noc``    1.25 GHz      the NoC clock of the AXI port, asynchronous to ``clk_core``
``jtag_tck``   50 MHz        at most, asynchronous, may be stopped
``clk_test``   200 MHz       scan shift only, may be stopped in mode ``func``
============== ============= ========================================================================

``test_mode`` and ``scan_en`` are static in each mode, and both are low in functional operation.

The three resets ``rst_core_n``, ``rst_noc_n`` and ``jtag_trst_n`` may be asserted and released asynchronously and
in any order. ``rst_core_n`` and ``rst_noc_n`` are synchronized inside the unit, and ``jtag_trst_n`` resets the
TAP directly. Their minimum lengths are given in the interface manual (Resets), and both functional clocks must
run during ``rst_core_n`` and ``rst_noc_n``.

The reset of the projection engine is tied to ``rst_core_n`` by the start-up rule of the interface manual
(Credits). A reset controller keeps the rule if it asserts ``rst_core_n`` whenever it resets the engine, releases
the engine first and releases ``rst_core_n`` afterwards. A BIST run is started only with the engine held in reset
and idle, and it is followed by a ``rst_core_n`` pulse released in the same order.

No register of the unit is reachable from the NoC. The AXI attributes and the address offsets of the partitions
are set in-band, by configuration packets on the sub-streams, before the traffic that needs them.

Port timing
-----------

The sub-stream inputs and the ``ss<p>_credit`` outputs have 578 ps outside the unit, on ``clk_core``. The AXI
ports have 360 ps outside each way, on ``clk_noc``. Both budgets count from the mean clock arrival at the
registers of the unit, which the Liberty model gives as its clock insertion delay. The clock tree of the cluster
must therefore be balanced to the unit's registers, not to its clock pins.

The unit is timed with each input driven by BUFx4_ASAP7_75t_R and each output loaded with 5 fF. The cluster must
buffer each port close to its pin to stay within these.

``axi_rready`` rises only in the cycle after an R beat is first offered, so the unit takes an R beat in every
second ``clk_noc`` cycle at most, and the read data of a decode fetch reaches its partition at one 256-bit word
every other ``clk_core`` cycle. ``axi_bready`` is a flop that falls when fewer than two entries of the response
FIFO are free. Both readies and all valids are low while ``rst_noc_n`` is asserted.

The receive buffer of 8 slots covers a credit round trip of 8 cycles. The unit uses 5 of them and the engine at
least one, as derived in the specification (Performance). A register between the engine and the unit on either
path, or an engine that takes more than one cycle to turn a credit into a beat, spends the other 2, and beyond
them the stream runs below full rate. As built, with 4 lanes, a partition takes a beat every second cycle at full
rate, and the 8 slots then cover a round trip of 16 cycles.

Floorplan
---------

The size of the die follows from that of the partition. It is 1,518.5 x 202.2 um in run U2, against the plan's
first estimate of 1,280 x 175 um, and the LEF gives the final size. The partitions stand in a row from ``u_part0``
at the west to ``u_part7`` at the east. All pins are on the south edge. The pins of sub-stream p lie under
partition p, where the lanes of the engine for that partition should arrive. The AXI port lies at mid-edge between
partitions 3 and 4, with the clocks, resets, JTAG and scan pins beside it.

The unit routes signals on M1 to M7 and carries its power meshes on M8 and M9 over the whole die. The cluster
has no routing resource over the unit.

Power
-----

The unit has one supply, VDD at 0.7 V nominal, with VSS. Bumps on a 50 um pitch cover the whole unit, VDD and VSS
alternating in a checkerboard, and land on its M9 mesh. The whole IR budget of the unit (21 mV per rail at 1.25
times the power-virus power) is spent inside it, counted from the bump sites. The drop in the bumps, package and
board is outside this budget and belongs to the chip.

The SRAMs are estimated at 88 mW for the unit at full access. The total power at the virus workload comes from
the first layout run, and the IR maps are part of the views.

Test
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary register, and it can be placed in
the chip's JTAG chain. Its instructions are given in the interface manual (JTAG and BIST). TDO changes on the
falling edge of TCK.

In mode ``shift`` the unit has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``, shifted by
``clk_test``, and the tester controls the resets through their pins.

A BIST run takes 6,400 ``clk_core`` cycles (5.7 us) of SRAM accesses, and ``done`` reads 1 about 6,700 cycles
after the Update-DR that starts it, as measured on the final netlists (BIST over JTAG on the final netlists, in
the run records). It needs ``clk_core`` running and the engine in reset.
