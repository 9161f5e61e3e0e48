Top level routed on the signed-off partition (run U8), and two trials of the mid-edge clock (U8b, U8c)
======================================================================================================

U8 builds ``vcq_unit`` by ``make unit-gds`` at commit 44f4fb1 (RTL with the AXI output buffers and both merge
changes) in build/vcq_unit, from synthesis to global routing, with ``UNIT_VIEWS`` and ``UNIT_PART_GDS`` naming a
copy of P8's final views and GDS, so that make left the partition's build alone. The global-routing stage
ended with an error after writing its database: its script was edited while the stage ran, and OpenROAD reads
a script as it goes. The detailed route, the finish and the stream were then run by their recipes in a script
(50 minutes of detailed routing, 0 violations). The first sign-off failed in every check that reads the netlist
(Yosys: ``Cannot add cell `\clk_core_gates2' because a signal with the same name was already created``), since
the clock stage names its root and trunk buffers as their output nets; the finish stage now renames such nets
(47 of them) and was run again. The sign-off ran without drc, gatesim, bench, coverage and mutants, for time.

.. image:: pictures/u8_unit_routed.png
   :width: 800

.. image:: pictures/u8_unit_clock.png
   :width: 800

The first picture is the routed top from its final database: the eight partitions, the spine with the top's
own cells (olive) and the edge stages under each partition. The second is its clock structure after the clock
stage: trunk and roots (red), chains (blue), the tree builder's buffers (green) and the clock gates (orange).

Flow estimates
--------------

=================================== ============================ ============================
Figure                              clock stage (placement)      global route
=================================== ============================ ============================
core / NoC / TCK target at SS       740.5 / 454.9 / 335.4 ps     (balance at the clock stage)
worst setup at SS                   -50.1 ps                     -206.0 ps
worst hold at FF                    -23.6 ps                     -129.6 ps
setup TNS                           -2,408 ps                    -95,085 ps
hold cells                          3,865 (HB4xp67 SLVT)         465 more
=================================== ============================ ============================

At the clock stage the worst path was ``u_axi_read.popped`` into the AXI read entry gates (-50.1 ps, through the
per-ID outstanding limit that the pop reads), then the NoC reset synchronizer into the read FIFO's gates (-30.4
ps), and the sub-stream inputs at about -28 ps. In the sub-stream paths a weak HB4xp67 drove the 5.7 fF wire to
the edge register at 102.5 ps; moving each hold-cell chain that ends at a register beside it took the worst such
path from -29.4 to -10.2 ps in a trial on the clock-stage database (now in the flow, not in U8).

At global routing the hold of the sub-stream inputs fell to -129.6 ps at FF. With U8's global-route parasitics
at FF, the reference register of the port budgets (``u_bist.bist_pattern[0]``, a mid-edge register) was clocked
at 449.3 ps with the early derate and the edge register ``g_spine[3].u_edge.rx_data[1]`` at 644.8 ps with the
late one; with placement parasitics the same pair read 395.4 and 529.6 ps. The mid-edge region hung from the
trunk's centre and was balanced at SS by 9 chain stages of cell delay against the two lower trunk levels of the
regions, which are mostly wire, and which the global router's parasitics make slower still (44 to 73 ps a trunk
stage, against 40 to 46 on placement parasitics). At FF the cells speed up about twice as much as the wires.

Trials of the mid-edge clock
----------------------------

Both trials start from U8's placed database with the clock stage in a scratch folder at 3 to 4 threads.

- U8b hangs the mid-edge region below the tap nearest the centre. Under one node there, one tree over its 704
  registers arrived 350 ps below the tap and the gate roots, up to 235 um from the node, set the core target at
  880.2 ps. With the registers and gates each in four groups by location, each group from its nearest tap, the
  target was 847.1 ps, and global routing gave setup -161.1 ps, hold -68.3 ps and TNS -38,001 ps, against U8's
  -206.0, -129.6 and -95,085. The worst setup paths there are the read returns from ``u_rr_west`` and
  ``u_rr_east`` into partitions 0 and 7 (-161.1 ps), and the worst hold the sub-stream inputs of partition 3
  (-46.9 ps).
- U8c is U8b with eight groups: core target 818.3 ps at the clock stage, not routed.

The committed clock stage is U8b's (four groups from the nearest taps). It costs about 107 ps more insertion
than U8, which the port budgets pay through the derates, but the mid-edge and region registers now share the
trunk's composition across corners.

Own checks on U8's netlists
---------------------------

The flat timing, port-clock and credit-loop checks read the final netlists and sign-off parasitics of U8 and
P8 (``make own-checks``)::

    flat_timing: FAIL  setup/func/slow: WNS -324.4 ps, TNS -209677.9 ps, 3850 endpoints failing, worst
                 u_ar_fifo.g_entry[0].word[59]$_DFF_P_/QN -> u_axi_read.g_entry[1].u_gate.u_icg/ENA
    flat_timing: FAIL  hold/func/slow: WNS -64.2 ps, TNS -5471.5 ps, 251 endpoints failing, worst ss3_hdr[52]
    port_clocks: FAIL  unit/clk_core/func/slow: 1552 port registers at 741.2 to 908.8 ps, mean of all registers
                 825.5 ps (the top's own 810.7 ps), worst 84.3 ps off, limit 44.4 ps, 641 over
    port_clocks: pass  unit/clk_noc/func/slow: worst 26.3 ps off, limit 40.0 ps
    credit_loop: pass  ss0_credit to ss7_credit: 2 register stages from the slot release (limit 4)

The partitions' register means at SS after routing, which the clock stage had balanced within 8 ps of its
target:

========= ======== ======== ======== ======== ======== ======== ======== ========
Partition 0        1        2        3        4        5        6        7
========= ======== ======== ======== ======== ======== ======== ======== ========
mean, ps  820.4    822.9    871.0    893.9    832.4    813.2    778.7    787.4
========= ======== ======== ======== ======== ======== ======== ======== ========

The spread of 115 ps runs with the trunk's branches, not with the partitions, which are copies of one layout:
partitions 2 and 3, whose branch crosses the crowded mid-edge, are the latest, and 6 and 7 the earliest. The
balance at the clock stage does not hold on the routed trunk, so the next run reads the routed trunk on
extracted parasitics and re-balances its last chain stages there, or routes the trunk ahead of the signal nets.
The worst setup path of the flat timing is the east read return into partition 7 (``u_rr_east.data_n[23]`` to
``u_part7/u_seq/acc_b_values[23]``, -324.4 ps), then the west one into partition 0 (-241.9 ps) and the BIST bus into
partition 0's stage (-220.9 ps). The check's summary line above named the worst path of the first path group (the
AXI read entry gate, +134.9 ps on its crossing bound) beside the WNS of all groups; the check now names the worst
path over all groups.

The remaining flat timing results: setup at FF +24.0 ps, hold at FF -49.6 ps on 397 endpoints (sub-stream
inputs), shift setup at SS +86.9 ps (``jtag_trst_n`` recovery at the TAP, -744 ps in U6) and shift hold at SS
-226.1 ps on 1,587 endpoints (``jtag_trst_n`` removal at the TAP's registers).

Static IR drop
--------------

Sign-off's ``ir`` passes on U8 at the virus power, with each partition drawing its own report's 51.88 mW at its
feed sites (U6's run had given them 0 W). The worst drops of the top's solution are 6.58 mV on VDD and 6.41 mV
on VSS, both at ``clk_core_trunk_l1_4_1``, a trunk buffer of the first split in the spine at x = 838 um, with
the mid-edge logic around it. ``make ir-whole`` sums each partition's own drop with the top's at its feed sites:
the worst is u_part5 on VDD, 1.25 x (2.15 + 5.01) mV = 8.96 mV against 21 mV. These are the "before" maps of the
hot-spot work.

.. image:: pictures/u8_unit_ir_vdd.png
   :width: 800

.. image:: pictures/u8_unit_ir_vss.png
   :width: 800

Not run on U8: drc (about 96 minutes at the top), gatesim, bench, coverage and mutants (the RTL's bench and
mutants ran on their own: 18 of 18 runs and 27 of 30 with 20 of 20), the scan shift simulation, the four-state
simulation and the BIST on these netlists, and the ECO stage.

Sign-off's timing, read at the stop::

    fail setup/func/SS: -0.23366 ns (at least 0), u_rr_east.data_n[23]$_DFF_P_/QN to u_part7/rr_data[23];
         2675 of 32251 endpoints miss
    fail hold/func/FF: -0.092713 ns (at least 0), ss3_hdr[52] to g_spine[3].u_edge.rx_hdr[52]$_DFF_P_/D;
         812 of 32199 endpoints miss
    fail hold/shift/SS: -0.22669 ns (at least 0), u_r_fifo.g_entry[0].word[282]$_DFF_P_/QN to
         u_rr_west.data_n[26]$_DFF_P_/D; 1334 of 32275 endpoints miss
    fail slew/func/SS: 22 pins over; worst place44869/Y 0.4032 ns (at most 0.32)

Sign-off times the partitions by their views and the own flat timing reads them flat, which is why the two
worst setup paths differ. The clocks, sdc, constrained, exceptions, levels, goals and record checks had not
finished when the work stopped.
