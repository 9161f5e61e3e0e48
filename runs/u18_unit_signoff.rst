The top's sign-off after its second ECO pass, and a third pass on the clock pins (runs U18 and U19)
=================================================================================================

U18 after its second ECO pass
-----------------------------

U18's second ECO pass (``make unit-gds`` at 4f4f90c in ``build/vcq_unit``, 8 threads, from the first pass's
database and sign-off's extraction of it) buffered 493 nets over the slew margin (480 buffers), resized 81 cells
(71 of them to a faster threshold voltage) and swapped pins on 31 to repair setup on 225 endpoints, from -51.7 ps
to -0.7 ps on its own reading, added 50 hold cells, moved 1,782 hold cells beside their registers, routed 4,719
nets again and ended with no router violation, in 38 minutes; finish and stream followed.

Sign-off ran on that layout from the checkout at a229a8f (``make signoff-unit JOBS=8``, P12's views). It was
stopped after 70 minutes, while its timing audit of mode func at SS had run for 30 minutes on one thread, since
the audit and the third pass's detailed route (below) would not both have fitted in the machine's memory. The
checks that had ended by then:

============ ========================================================================================================
Check        Result
============ ========================================================================================================
lock         pass
rebuilt      error: ``build/vcq_unit/bumps.toml`` was missing, since ``make unit-gds`` does not make the bump sites;
             made afterwards by ``make unit-bumps``, it equals ``signoff/vcq_unit.bumps.toml`` byte for byte
size, design pass (14 of 14 design items)
equiv        pass (6 of 6, with scan_en and test_mode at 0)
structure    pass
bench        pass (18 of 18), coverage pass, mutants pass (2 of 2 items)
rtl, gatesim pass (6 of 6, 24 of 24)
crossings    pass (10 of 10)
grid, macros pass
lvs          pass (the GDS's metal and vias traced to the cells' pins)
parasitics   pass; corners pass (11 of 11)
electrical   open: 2 pins over 320 ps at SS, ``wire54379/A`` 336.4 ps and ``wire54253/A`` 324.1 ps, both modes
slack        open: 28 of 39 items pass (below)
drc          pass (3 of 3), the first top DRC run on the current flow (U6 passed; U8, U9 and U11e had none)
power        pass (5 of 5)
============ ========================================================================================================

Not reached: placement, routing, ir (the VDD analysis had ended with a worst drop of 8.09 mV, 1.16%, at virus
power; VSS had not started), clocks, sdc, constrained, exceptions, levels, goals and faults, and so the run has
no verdict. The slack items that failed::

    func   SS  setup         -50.1 ps  u_bist.hold to u_merge.ar_select[1]; 43 of 34,856 endpoints, -929.8 ps in all
    func   SS  output setup  -69.6 ps  u_axi_write.select[2] to axi_wdata[189]; 127 of 708 outputs, -2,184 ps in all
    func   SS  hold           -0.3 ps  the scan input of g_spine[4].u_edge.rx_data[99] (1 endpoint)
    func   TT  output hold    -1.4 ps  ss6_credit (1)
    func   FF  output hold    -9.9 ps  ss6_credit (4 of 744)
    shift  SS  removal      -120.0 ps  jtag_trst_n to u_tap.instruction[1]; 43 of 62 (TT -53.7 ps, FF -18.7 ps)
    shift  SS  hold          -18.7 ps  scan_in[35] to the TAP's error synchronizer (2 endpoints); FF -0.6 ps (1)
    shift  FF  output hold    -0.1 ps  axi_wdata[188] (1)

Hold at FF in mode func passes: the flow's reading of -31.7 ps on the sub-stream inputs counts their budgets from
a reference register whose derated clock path sign-off does not carry (constraints, Port budgets). By kind, the
setup misses at SS in func, worst first (endpoints in brackets)::

    -50.1  u_bist.hold into u_merge.ar_select (13); the same start into u_rr_west.last_out (1) and the AR FIFO's
           gate enables (3)
    -40.7  the offsets and header addresses into u_merge.g_port[*].target_high (16)
    -26.0  u_merge.attribute_owner into the ports' ready (2)
    -19.8  the west read return's head into g_spine[0].u_part_stage/rr_head (1)
    -13.7  the hold stage of partition 0 into its reset pin (1)
    -69.6  u_axi_write.select into axi_wdata (67 outputs), axi_awaddr (19) and the other AW outputs
    -22.2  u_axi_read.g_entry[*].presented into axi_araddr (25) and the other AR outputs
     -8.4  u_axi_read.r_id into the read FIFO's gate enables (5)

U18's first pass had read -75.4 ps on the same u_bist.hold path, the second pass -0.7 ps after its repair, and
sign-off -50.1 ps after it. The path is the one that the second pass timed before: a resized driver's net is timed
by the repair without parasitics from then on (EST-0027), so its repair of a long wire (``place40250``, 115 ps
of wire delay into the selects) was on paper only. Read in one OpenROAD session with the flow's constraints on
sign-off's extraction of the same database, the register-to-register paths gave sign-off's figures to the tenth
of a picosecond (u_bist.hold into u_merge.ar_select[1]: -50.1 ps; hold at the selects' scan inputs 47.9 ps at SS
and 19.2 ps at FF in both), while the output budgets, counted there from the clk_noc register nearest the mean
(439.6 ps at SS against sign-off's mean of 423.9 ps), read axi_wdata[189] at -44.5 ps against sign-off's -69.6 ps.

The layout picture and the clock picture of U18 are those of its routed database in `the top's clock balanced
again on a global route <u16_unit_balance.rst>`_; the second pass changed 2,369 cells.

The BIST and the scan shift on U18's and P12's final netlists
-------------------------------------------------------------

``make bist`` (4 threads) on ``build/vcq_unit/final.v`` of U18 and ``build/vcq_part/final.v`` of P12: the clean
run and the checkerboard run end with fail flags 00000000, as expected, and the run with the five planted faults
with 80208401, the flags of SRAMs 0, 10, 15, 21 and 31, as expected; each took about 6 seconds after a Verilator
build of 5 minutes 19 seconds (6.5 GB). ``make bist-fails`` (the same faults expected in the wrong SRAMs) fails as
it should, naming SRAMs 00009000. ``make scan-shift`` on the same netlists: the partition's 4 chains (2,664 and
2,665 flops, 8,061 bits compared each, none lost or flipped) and the unit's 36 chains pass.

U19: a third ECO pass on the clock pins
---------------------------------------

U19 is U18 continued by ``make unit-gds`` at 4f22690 in ``build/vcq_unit`` (8 threads): the third ECO pass reads
sign-off's extraction of the second pass's database (``signoff run --only parasitics``), moves clock pins
(``flow/tcl/unit_eco_skew.tcl``, specification, Clock distribution of the top), repairs as the second pass does
and routes again; finish and stream follow. Its log::

    eco skew: 720 outputs axi_* on clk_noc, 360 ps outside the mean of 415.3 ps at ss and 0 ps outside the mean of 241.6 ps at ff
    eco skew: 44 capturing and 7 launching registers miss setup below -0.0 ps at ss, 9 endpoints left to the repair
    eco skew: 14 chains, 21 buffers
    eco skew: u_axi_read.g_entry[1].presented$_SDFF_PN0_ at -21.5 ps moved from clknet_4_12__leaf_clk_noc_root_net
              to clknet_3_6_0_clk_noc_root_net, 1 buffers and 31.5 ps earlier at ss
    eco skew: u_axi_write.select[2]$_SDFF_PN0_ at -68.8 ps kept on clknet_4_0__leaf_clk_noc_root_net, its inputs have 26.3 ps at ss

The chains went in front of 25 registers: the AR selects (13, two stages each), the west read return's last
flag and head, an input ready, a BIST select and eight target addresses. Twenty target addresses and nine edge
registers were kept, since hold at their data inputs (18 to 57 ps) would not have held a stage, and the AXI write
selects, whose inputs from ``axi_awready`` had 25 to 31 ps, stayed on their leaves. The repair then buffered 43
nets over the slew margin (32 buffers), resized 84 cells (79 to a faster threshold voltage) and swapped pins on
38 to bring 118 endpoints from -68.8 ps to its margin on its own reading, added 17 hold cells, and routed 297 nets
again (U18's second pass: 4,719). Detailed routing ended with no violation after four iterations; the pass took
33 minutes, with 29.7 GB at its peak.

Sign-off ran from the checkout of 4f22690 (``make signoff-unit JOBS=8``, P12's views) and ended SIGNOFF FAIL:
27 checks passed, slack and electrical are open on their pending rows, and three checks failed, none of them on
the layout:

* clocks: every one of its 16 items passed (clock-pin slew, worst 50.8 ps at TT against 60 ps, and the port
  registers' skew), so the pending row written for U9c no longer failed; the row is removed.
* levels: the partition's sign-off report in ``build/signoff/vcq_part`` was P12's, whose verdict was SIGNOFF FAIL
  on the pending row that P12 had cleared (runs/p10_partition.rst).
* record: ``runs/signoff.csv`` has no row for the top; no run of the top has been recorded with ``--record``.

Passed: lock, rebuilt, size, design, equiv, structure, bench (18 of 18), coverage, crossings, rtl, gatesim (24
of 24), placement, mutants, grid, parasitics, corners, power, constrained, exceptions, sdc, drc (no violation, on
660 of the die's 3,300 windows), lvs, macros, ir, routing, goals and faults. Not applicable: frozen, antenna.
The slack items that failed, against U18's::

    item                        U19                                                       U18
    func   SS  setup            -29.2 ps, 14 endpoints, -148 ps in all                    -50.1 ps, 43, -930 ps
    func   SS  output setup     -49.4 ps, 39 outputs, -929 ps in all                      -69.6 ps, 127, -2,184 ps
    func   SS  hold             -15.4 ps, 1 (u_merge.g_port[7].target_high[32])           -0.3 ps, 1 (a scan input)
    func   TT  hold             -16.9 ps, 1 (the same)                                    passes
    func   FF  hold             -15.9 ps, 2 (the same and its neighbour)                  passes
    func   TT  output hold      passes                                                    -1.4 ps (ss6_credit)
    func   FF  output hold      passes                                                    -9.9 ps, 4 (ss6_credit)
    shift  SS  removal          -120.6 ps, 43 of 62 (jtag_trst_n into the TAP)            -120.0 ps, 43
    shift  SS  hold             -18.6 ps, 1 (scan_in[35] into the TAP's error sync)       -18.7 ps, 2
    shift  FF  hold             -1.3 ps, 2 (a target address's scan input)                -0.6 ps, 1
    shift  FF  output hold      passes                                                    -0.1 ps (axi_wdata[188])
    slew   SS  (both modes)     2 pins over 320 ps: 325.5 and 323.6 ps                    336.4 and 324.1 ps

By kind, the setup misses at SS in func (endpoints in brackets)::

    -49.4  u_axi_write.select into axi_wdata (30), axi_awaddr (8) and axi_awid (1)
    -29.2  u_merge.attribute_owner[4] into u_merge.g_port[7].ready (1)
    -24.2  header addresses into u_merge.g_port[*].target_high (4); the offsets into the same, -16.3 (2)
     -5.7  u_axi_read.r_id into the read FIFO's gate enables (5); u_bist.hold into the AR FIFO's gate enables,
           -4.5 (2)

The AR selects, which were U18's worst internal paths, no longer miss. The new hold miss is one of the pass's own
chains: ``eco_skew_1155961``, a BUFx4 placed at the first of its two registers, drives the second through 10.7 fF,
and sign-off reads 44.6 ps for it at FF where the pass, which times the chain's new net without its wire, had
counted 17 ps. The pass's checks of the register-to-register paths were otherwise exact (the AR selects' scan
inputs read 47.9 ps at SS and 19.2 ps at FF in the session and in sign-off alike). Since U19 a chain serves only
registers within 5 um of its first one (``eco_skew_group_radius``); that change has not been through a make run,
so the next ``make unit-gds`` runs the third pass again. The write-data outputs remain behind
``u_axi_write.select[2]``, whose own inputs from ``axi_awready`` leave no room to move its clock, and whose fanout
of 30 wire buffers to the 512 data multiplexers the repair could not buffer (RSZ-0075 on its drivers). The
``jtag_trst_n`` removal in shift is the TAP's falling-edge flops, clocked at 1,092.7 ps at SS through a BUFx12
that drives 113 loads at 94 ps of slew and an INVx1 in front of each flop, against an input that may change at
the core's mean arrival (838.2 ps).

.. image:: pictures/u19_unit_routed.png
   :width: 800

IR at the virus power (sign-off's ir, 447.3 mW for the unit, 415.1 mW of it in the partitions): VDD 8.10 mV
(1.16%) and VSS 6.23 mV (0.89%), against 8.4 mV for the top's share. Both worst points lie at (838.4, 37.0 um),
where two trunk buffers of the core clock, ``clk_core_trunk_l1_4_1`` and ``clk_core_trunk_l3_4_1`` (BUFx12), stand
side by side in the mid-edge logic, the place of U8's worst point too. The maps, drawn by
``scripts/ir_picture.py`` from sign-off's solutions on a common scale of 0 to 8.4 mV, VDD and then VSS:

.. image:: pictures/u19_unit_ir_vdd.png
   :width: 800

.. image:: pictures/u19_unit_ir_vss.png
   :width: 800

U19's figures by sign-off: 34,387 top cells synthesized, 56,037 placed, cell area 10,382.6 um2 of a
1,491.0 x 216.5 um die, 1,439 mm of wire, clock-pin slew 50.8 ps at worst, mutants 27 of 30 (90%).
``make handoff`` wrote the hand-off set from U19's and P12's final databases at 4f22690, and ``make bist
bist-fails scan-shift`` on U19's and P12's final netlists gave the same results as on U18's above.
