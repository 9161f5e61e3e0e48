Partition with the hot-spot grid, built by make and signed off (runs P10, P11 and P12)
=======================================================================================

P10 is the partition built by ``make part-gds part-final-views`` in ``build/vcq_part`` with the grid and placement
changes of P9's trial (M5 pairs at the row ends beside the SRAM halos, two free sites beside every clock buffer
and gate), the hold repair, slew margin, ECO and finish of the flow since P8, and the partition's own thread
count (6). The netlist is the one synthesized at 94dcd42 (54,330 cells), so the run started at the power grid.
Every stage digest of P10 matches the files of commit 19cddac. Sign-off ran as ``make signoff-part-run`` from a
checkout of 19cddac.

.. image:: pictures/p10_part_routed.png
   :width: 600

Sign-off of P10
---------------

SIGNOFF FAIL, with 22 checks passing. The failures, from sign-off's report::

    fail setup/func/SS: -0.040776 ns (at least 0), u_seq/rr_write[0]$_SDFF_PN0_/QN to u_tail0/u_ram/wd_in[101];
         37 of 22043 endpoints miss, by 0.6597 ns in all
    fail hold/func/FF: -0.001852 ns (at least 0), u_fwht/out_values[17]$_SDFF_PP1_/QN to u_seq/gather[68]$_DFF_P_/SI
    fail slew/func/SS: 1 pins over; worst u_tail0/u_collar/_0714_/A2 0.3707 ns (at most 0.32)
    fail run/test=single_head+forced_alloc,seed=3: BENCH FAIL, after: ERROR at cycle 19079: forced allocation:
         no forced read started a token of head 0

The bench, coverage and mutants are open, and gatesim fails, on the ``forced_alloc`` test alone, which no run
has passed since it was added (specification, Formal proof); the record check fails on the setup figure.
Grid, power, ir, drc, lvs, equiv, rtl, routing, clocks, sdc, constrained, exceptions, macros, structure and
placement pass. The lock check did not apply, since the checkout that ran it has no lock beside it; run alone
in the project's own checkout at 27a100e (``signoff run --only lock``) it passes at both levels.

The setup misses are the sequencer's write selects into the west tail SRAM's write data. ``rr_write[0]`` fans
out through a buffer tree to 75 loads on its last buffer (64.0 fF, 118 ps) and ends at the SRAM at 1,177.4 ps
against 1,136.6 ps required. The ECO's repair on sign-off's extraction of the routed database brought every
endpoint to its 20 ps margin (the repair's last line: WNS 19.977 ps), and the ECO then routed every signal net
again, which on these paths cost about 60 ps, where P8 lost up to 16 ps.

IR drop
-------

Sign-off's ir passes on P10: VDD 2.94 mV (0.42%) and VSS 2.95 mV (0.42%) at virus power (51.9 mW at TT), against
P8's 5.01 mV and 4.53 mV. The maps below are drawn by ``scripts/ir_picture.py`` from sign-off's solutions, P8
first and then P10, each rail on P8's scale (ten steps up to 5.01 mV on VDD and 4.53 mV on VSS). The worst points
are now the supply pins of ``u_tail0`` (41.7, 122.4 um), which the added pairs do not reach; P8's hot spots at the
SRAM halos are at 1.4 to 2.7 mV (specification, Power, Hot spots).

.. image:: pictures/p8_part_ir_vdd.png
   :width: 400

.. image:: pictures/p10_part_ir_vdd.png
   :width: 400

.. image:: pictures/p8_part_ir_vss.png
   :width: 400

.. image:: pictures/p10_part_ir_vss.png
   :width: 400

Second ECO pass (P11)
---------------------

Commit 69cc02f gives the partition a second ECO pass, as the top has: it repairs slew, setup and hold on
sign-off's extraction of the first pass's database, with the clock as it stands and no leaf split or port
skew step, and routes only the nets it touches (setup margin 5 ps, hold margin 8 ps as before). The finish reads
its database. P11 is P10 continued by ``make part-gds part-final-views`` at that commit.

On sign-off's extraction of P10's ECO database the second pass found 1 load over the slew margin and 40 setup
endpoints, repaired setup to its margin (the repair's last line: WNS 5.373 ps, 25 cells resized, 11 pin swaps),
added 9 hold cells and routed 66 nets again. The router stopped on a pin without an access point (the SE pin of
``u_stats/g_result[7].result_scale[5]``), the pass took up the wires of 177 nets near it and routed again, and
that route fell to 274 violations by its 8th iteration and held 274 to its 64th and last. Keeping the other
wires leaves the router without room around the touched pins, as the first pass found before it came to route
every net again (735 violations then).

.. image:: pictures/p11_part_routed.png
   :width: 600

Sign-off of P11 ran as ``make signoff-part-run`` in the project's checkout at 1815735 (the lock passes). Setup
is -4.3 ps at SS on 2 endpoints, the same write selects (``u_seq/rr_write[0]`` into ``u_tail0/u_ram/wd_in[242]``),
hold +7.1 ps at FF, and no pin is over the slew limit. Routing (6 of 6), drc, lvs, grid, ir, equiv, rtl, clocks,
sdc, constrained, exceptions and macros pass, so sign-off's own routing check finds no open or short where the
router counted 274 violations. IR stays at VDD 2.94 mV and VSS 2.95 mV (0.42%). The run ends in SIGNOFF FAIL
because two pending rows written for P10 (electrical and record) no longer fail, which sign-off reports as a
failure until they are removed (they are); the setup row is open, and bench, coverage, mutants and gatesim stay
open on the ``forced_alloc`` test alone.

=================== ============================= ============================= =============================
Sign-off            P8                            P10                           P11
=================== ============================= ============================= =============================
setup, SS           +15.7 ps                      -40.8 ps, 37 endpoints        -4.3 ps, 2 endpoints
hold, FF            +2.0 ps                       -1.9 ps, 1 endpoint           +7.1 ps
slew over 320 ps    none                          1 pin, 370.7 ps               none
IR VDD / VSS        5.01 / 4.53 mV                2.94 / 2.95 mV                2.94 / 2.95 mV
forced_alloc test   not yet written               fails                         fails
=================== ============================= ============================= =============================

The two setup endpoints left by P11 were the next ECO target: the select tree of ``rr_write[0]`` loses part of its
margin each time its wires are routed again.

P12
---

The second pass repaired to +5.4 ps on sign-off's extraction and sign-off read -4.3 ps after the touched nets
were routed again, a loss of 9.7 ps. Its setup margin goes from 5 to 20 ps (``flow/vcq_part/eco2_settings.tcl``),
which covers that loss twice over; nothing else changes. P12 is P11's first ECO database continued by
``make part-gds part-final-views`` through the second pass, the finish and the final views, at 6 threads. The
second pass found 67 setup endpoints on the extraction of the first pass (WNS -40.8 ps) and ended at +21.4 ps
(87 cells resized, 76 of them to a faster threshold voltage, 18 pin swaps, no buffer), with 9 hold cells and
1 slew buffer; it routed 167 nets again. The router again stopped once on the SE pin of
``u_stats/g_result[7].result_scale[5]`` without an access point, took up 176 nets near it and routed again,
and held 385 violations from its 4th iteration to its last.

During the top's next run, ``flow/tcl/route.tcl`` gained an input option for the top, which changed the digest
of the partition's routing stage, and ``make`` ran that stage again (global routing and its repairs, 6 threads).
Its database held the same instances, masters, locations, orientations and net connections as the one that P12's
detailed routing had read (a dump of both, compared line by line, 120,591 lines each, no difference), so the
later stages were kept; the detailed route that it had started was stopped.

.. image:: pictures/p12_part_routed.png
   :width: 600

Sign-off of P12 ran as ``make signoff-part-run JOBS=6`` in the project's checkout (the lock passes): setup
+15.8 ps at SS (the first endpoints are still ``u_seq/rr_write[0]`` into ``u_tail0/u_ram``), hold +7.1 ps at FF,
no pin over the slew limit (worst 283.7 ps at SS, ``u_tail0/u_collar/place16228/A``), capacitance worst 11.45 fF
against 23.04, and IR at VDD 2.94 mV and VSS 2.95 mV (0.42%), worst at ``u_tail0/u_ram`` (41.7, 122.4). Slack,
electrical, routing, drc, lvs, grid, ir, equiv, rtl, clocks, sdc, constrained, exceptions, macros, power,
placement, parasitics, structure, design, corners, crossings, goals and record pass. The verdict was SIGNOFF
FAIL only because the pending row for the partition's slack no longer failed (``nothing fails under the pending
row vcq_part:slack:*: remove the row``); the row is removed. Bench, coverage, mutants and gatesim stay open on
the ``forced_alloc`` test alone, as listed in signoff/pending, so the partition's verdict with the current
pending list is SIGNOFF OPEN and not SIGNOFF PASS. Run again on the same build from the checkout at 4f22690
(``make signoff-part-run JOBS=6``, 22 minutes), since the top's levels check reads the partition's report, it
ended SIGNOFF OPEN: 26 checks passed (slack 36 of 36, drc, ir, record 17 of 17 among them), and bench, coverage,
mutants and gatesim are open on the ``forced_alloc`` rows.

=================== ============================= =============================
Sign-off            P11                           P12
=================== ============================= =============================
setup, SS           -4.3 ps, 2 endpoints          +15.8 ps
hold, FF            +7.1 ps                       +7.1 ps
slew over 320 ps    none                          none (worst 283.7 ps)
IR VDD / VSS        2.94 / 2.95 mV                2.94 / 2.95 mV
router violations   274 (sign-off drc passes)     385 (sign-off drc passes)
forced_alloc test   fails                         fails
=================== ============================= =============================

