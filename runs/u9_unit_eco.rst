Top level with the read-return path in two cycles and the clock balanced again in the ECO (run U9)
==================================================================================================

U9 continues U8b's global-route database (the committed clock stage, with the mid-edge groups hung from their
nearest taps, and the hold cells moved beside their registers) on P8's views and GDS, in a scratch folder by the
recipes of the top's stages: detailed route at 8 threads (15 minutes, 0 violations), sign-off's extraction of the
routed database, the ECO stage at commit dd779df, the finish and the stream.
Its constraints time the read-return data into the partitions as a two-cycle path (de3243f), which the
placement and the global route of U8b had not seen; the top's setup repair is off until the ECO in any case.
The sign-off ran without drc, bench, coverage and mutants, for time.

.. image:: pictures/u9_unit_routed.png
   :width: 800

.. image:: pictures/u9_unit_clock.png
   :width: 800

The first picture is the routed top from its final database, the second its clock structure after the ECO:
trunk and roots (red), chains (blue), the tree builder's buffers (green) and the clock gates (orange).

Global routing (U8b's database, the last congestion report before the ECO) ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3307350        719023           21.74%             0 /  0 /  0
    M4             3202814        795041           24.82%             0 /  0 /  0
    M6             1973856        431212           21.85%             0 /  0 /  0
    Total         17796079       2619141           14.72%             0 /  0 /  0

Clock balance on the routed wires
---------------------------------

The ECO reads sign-off's extraction of the routed database at SS and FF and sets every root, partition pin and
clock gate of the core again, each by whole stages of its chain (34.3 ps at SS and 17.8 ps at FF a stage), to
the mean over the top's registers of its domain. Before the ECO the regions' register means spread from 840.0
to 962.2 ps at SS and the partitions' from 873.4 to 935.8 ps, with regions 3 and 4, under the taps nearest the
centre, the latest. The ECO added 127 chain stages and took 61 out::

    eco balance: a chain stage is 34.3 ps at ss and 17.8 ps at ff
    eco balance: core target 939.5 ps at ss, 589.2 ps at ff
    eco balance: clk_core_region1            227 registers,  840.0 ps at ss,  516.1 at ff,  7 stages, change +3, +3.5 / -19.7 ps after
    eco balance: clk_core_region3            226 registers,  962.2 ps at ss,  596.3 at ff,  7 stages, change -1, -11.6 / -10.8 ps after
    eco balance: u_part0                      1 registers,  873.4 ps at ss,  545.6 at ff,  3 stages, change +2, +2.6 / -8.0 ps after
    eco balance: u_part3                      1 registers,  935.8 ps at ss,  592.7 at ff,  2 stages, change +0, -3.7 / +3.5 ps after
    eco balance: 618 gates, 139 to change, worst 29.7 ps from the target after
    eco balance: noc in shift 767.8 / 420.0 ps against the core's 992.2 / 615.7 ps, 8 stages, change +8
    eco balance: tck in shift 776.7 / 433.2 ps against the core's 992.2 / 615.7 ps, 11 stages, change +7
    eco balance: 127 chain stages added, 61 taken out

In shift the NoC registers came 224 ps and the TCK registers 216 ps before the core's on the routed wires, and
their test-clock chains took 8 and 7 more stages. Then the ECO split 201 clock leaves over 60 ps of slew at SS,
repaired slew on 646 nets, setup (2,756 cells resized, -67.6 ps left on an assembler's lane gate enable) and hold
(974 hold cells, -65.3 ps left on the sub-stream inputs of partition 7, where the repair may not take setup
slack), and routed 9,781 nets again (0 violations). The top has 5,272 hold cells in all.

ECO faults
----------

Three faults of the ECO's scripts were found on this database and fixed for the next run; each stopped the ECO
once. The clock stage named 49 trunk and root nets as their buffers, and the timer took their extracted nodes
(``clk_core_trunk_l1_4_4:20``) for pins of those instances and dropped them, so the routed database's nets were
renamed before the extraction that U9's ECO read (cbcb9dd names them apart at the clock stage). The database
refuses to move a pin of a dont-touch cell, which the balance and the leaf split both had to (6e57aa4, dd779df).

A fourth was found only by sign-off. The ECO's slew step read ``hold54515/Y``, the output of a hold cell, from the
slew report as a load and put a buffer on it that fought the hold cell and left the load of the step before it
(``_39552_/A1``, in the TAP's data register) undriven. Sign-off's structure, equivalence and rtl checks and three
gate-level runs through the TAP (bist_idle, bist_traffic and reset_jtag) fail on it. c6a2db0 takes only input
pins as loads. The other figures below come from a layout with this fault in it.

Sign-off
--------

Sign-off's timing, by mode and corner (U8 in brackets)::

    fail setup/func/SS: -0.22287 ns, u_merge.g_port[3].u_assembler.header_head to u_merge.ar_select[5];
         1020 of 32251 endpoints miss                                        (U8: -0.23366 ns, 2675 endpoints)
    fail hold/func/SS: -0.11026 ns, u_merge.g_port[0].u_assembler.g_lane[4].lane_word[2] to
         u_merge.g_port[7].u_assembler.g_lane[5].lane_word[1]/SI; 885 endpoints miss
    fail hold/func/FF: -0.050101 ns, the same pair; 835 of 32199 endpoints miss (U8: -0.092713 ns, 812)
    fail hold/shift/SS: -0.19955 ns, u_bist.fail[18] to u_tap.g_status_sync[20].u_sync.stage[0]; 2649 miss
         (U8: -0.22669 ns, 1334)
    fail removal/shift/SS: -0.11215 ns, jtag_trst_n to u_tap.dr_shift[18]/RESETN; 4 of 62 miss
    fail output_setup/shift/SS: -0.2243 ns, u_tap.tdo to jtag_tdo
    fail output_hold/shift/FF: -0.009828 ns, u_axi_read.g_entry[1].word[54] to axi_araddr[35]; 35 miss
    fail slew/func/SS: 23 pins over; worst wire55747/A 0.4322 ns (at most 0.32)

The read returns into the far partitions, U8's worst class, no longer appear. The worst setup path is inside the
mid-edge: the launching header register of an assembler is clocked at 1,003.4 ps behind its gate copy, the
capturing fetch select register at 870.0 ps in the first mid-edge group, 133 ps apart, and 867 ps of
arbitration logic lie between them. The roots and gates are within 30 ps of the target after the ECO, but the
registers below one root of the mid-edge still spread by more than 100 ps, which the balance does not see. The
worst hold paths are scan paths between assemblers of different ports, stitched by location across mid-edge
groups, and then the sub-stream inputs of partition 4 (-48.6 ps at FF, against -92.7 ps in U8). In shift the
test-clock chains brought the NoC and TCK means to the core's, but the BIST's fail flags into the TAP's status
synchronizers, the TAP's reset removal and ``jtag_tdo``, which the TAP launches on the falling edge of TCK and
which mode shift gives 2,000 ps of a 5,000 ps period outside, still miss.

Own checks on U9's netlists
---------------------------

The flat timing, port-clock and credit-loop checks read U9's and P8's sign-off netlists and extractions
(``make own-checks`` with the folders named by its variables)::

    flat_timing: FAIL  setup/func/slow: WNS -222.9 ps, 1766 endpoints failing, worst
                 u_merge.g_port[3].u_assembler.header_head -> u_merge.ar_select[5]
    flat_timing: FAIL  hold/func/slow: WNS -110.3 ps, 849 endpoints failing
    flat_timing: pass  setup/func/fast: WNS 93.8 ps
    flat_timing: FAIL  hold/func/fast: WNS -51.7 ps, 1057 endpoints failing, worst ss4_hdr[8]
    port_clocks: pass  unit/clk_core/func/slow: 1552 port registers at 906.4 to 966.5 ps, mean 942.3 ps,
                 worst 35.9 ps off, limit 44.4 ps, 0 over                  (U8: worst 84.3 ps, 641 over)
    port_clocks: pass  unit/clk_core/func/fast: 1552 port registers at 561.2 to 596.2 ps, worst 28.2 ps off
    port_clocks: pass  unit/clk_noc/func/slow: worst 31.2 ps off, limit 40.0 ps
    flat_timing: FAIL  setup/shift/slow: WNS -229.5 ps, 1 endpoint failing, u_tap.tdo -> jtag_tdo
    flat_timing: FAIL  hold/shift/slow: WNS -199.5 ps, 2989 endpoints failing
    port_clocks: pass  unit/clk_test/shift/slow: 15886 port registers, worst 194.0 ps off, limit 250.0 ps
    credit_loop: pass  ss0_credit to ss7_credit: 2 register stages from the slot release (limit 4)

The partitions' register means at SS after the ECO, against U8's after routing:

========= ======== ======== ======== ======== ======== ======== ======== ========
Partition 0        1        2        3        4        5        6        7
========= ======== ======== ======== ======== ======== ======== ======== ========
U8, ps    820.4    822.9    871.0    893.9    832.4    813.2    778.7    787.4
U9, ps    929.5    931.9    938.5    944.5    946.7    958.3    938.6    949.9
========= ======== ======== ======== ======== ======== ======== ======== ========

The spread fell from 115.2 to 28.8 ps, at 117 ps more insertion delay (mean 942.3 ps against 825.5 ps): the ECO brings every root to the mean
of the top's registers, and the mid-edge's registers, which dominate that mean, were the latest. The floorplan
figures pass on U9's final database (channels 8.91 um, every port on the south edge, signals up to M7 and only
VDD and VSS on M8 and M9). The scan shift simulation passes through all 36 chains of U9's netlist with P8's
(``scan: 36 passed, 0 failed``), and the four-state check passes at both levels once the merge reads each
port's target address through a local variable (c634a8b), which Icarus needs.

Static IR drop
--------------

Sign-off's ``ir`` passes on U9 at virus power, each partition drawing its own report's power at its feed sites.
The top's worst drops are 7.05 mV (1.01%) on VDD at ``clkbuf_1_1__f_clk_core_region3`` and 7.76 mV (1.11%) on
VSS at ``clk_core_trunk_l3_3_1``, both at x = 654 um in the spine under partition 3, where the tap of region 3
drives its region's tree, its partition's pin and two mid-edge groups. U8 read 6.58 and 6.41 mV, with its worst
at a first-split trunk buffer at x = 838 um. Both are within the level's 8.4 mV (1.2%). The maps are drawn by
scripts/ir_picture.py from sign-off's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``. ``make ir-whole`` on U9 and
P8 sums each partition's drop with the top's at its feed sites: worst u_part5 on VDD, 1.25 x (2.16 + 5.01) mV =
8.96 mV against 21 mV, as on U8 (2.16 mV of it in the top here, 2.15 mV there).

.. image:: pictures/u9_unit_ir_vdd.png
   :width: 800

.. image:: pictures/u9_unit_ir_vss.png
   :width: 800

Not run
-------

Sign-off ended SIGNOFF FAIL with 19 checks passed: lock, rebuilt, size, design, grid, placement, macros,
crossings, parasitics, corners, lvs, power, sdc, constrained, exceptions, ir, routing, levels and faults.
Besides slack, electrical and the ECO fault's four checks, clocks is open on clock-pin slew alone::

    fail slew/func/TT: 205.08 ps (at most 60), u_tap.tdo$_DFF_NN0_/CLK; 58 of 14004 pins over

and goals could not be judged without the bench's cycles-per-vector figure. drc, bench, coverage and mutants
were left out for time (the RTL's bench and mutants ran on their own: 18 of 18 runs, 27 of 30 and 20 of 20).
The BIST on U9's netlists was not run, and would fail through the TAP's broken net.
