The partition released into the repository, and the top from synthesis at 14 threads (run U29)
===============================================================================================

U29 is ``make unit-gds`` from synthesis at 7c5d11f, on the RTL and constraints of U28 (573835e; since then only
the flow's thread count for the top and the release mechanism have changed). The session started on a new machine
with an empty build folder, as the two before it had, so P12 was built a fourth time first.

P12 built a fourth time, and released
-------------------------------------

``make part-gds part-final-views part-views`` from the committed files at 8b005aa ran from 10:51 to 14:25 at the
partition's 6 threads: synthesis to global routing 12 minutes, detailed routing 67 minutes, the first ECO pass
with its extraction 65 minutes, and the second ECO pass about 65 minutes, in which the router again stopped on a
pin without an access point (``u_stats/g_result[7].result_scale[5]``, DRT-1231), took up 176 nets near it and
ended, after 64 iterations, with 385 violations of its own, as in the three earlier builds. Its sign-off
(``make signoff-part-run JOBS=6``, 19 minutes, not recorded) gave the same figures as P12's earlier sign-offs:
setup +15.8 ps at SS, hold +7.1 ps at FF, 26 checks passing, and SIGNOFF OPEN on bench, coverage, mutants and
gatesim, which are open on the ``forced_alloc`` test alone (signoff/pending)::

    OPEN  coverage     1 of 2 items passed, 879 s
    OPEN  bench        14 of 15 items passed, 935 s
    OPEN  mutants      0 of 1 items passed, 947 s
    OPEN  gatesim      22 of 24 items passed, 1093 s
    figures: ... setup_slack_ns=0.015846 hold_slack_ns=0.007131 timed_endpoints=44242 ...
    SIGNOFF OPEN vcq_part (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Three sessions in a row began without the build folder, and a top run from synthesis with P12 rebuilt first
takes longer than a session. ``make part-release PART_RUN=P12`` (scripts/release.py) therefore packed the 21
files of P12's build that the top's flow, both sign-offs, the own checks and the hand-off read (synthesized
netlist, floorplan, stitched and final databases, final netlist and GDS, feed sites, early and final views; 33 MB
with xz) into release/vcq_part, with the digest of their inputs (7c5d11f). On a clean clone, ``make
part-release-state`` reads ``current``, ``make part-unpack`` writes the 21 files in 17 seconds, and the unpacked
final database, GDS and slow view are byte for byte the built ones. The partition's sign-off is not in the release;
it runs on the unpacked files as on a build.

U29
---

``make unit-gds`` started at 14:33 in release mode (``PART_FROM=release``), at the top's 14 threads. Synthesis,
scan, floorplan, power grid and placement took 9 minutes. Placement gave the same figures as U28's, whose stages
ran at 8 threads: setup -115.4 ps (``u_merge.in_ready[7]``, TNS -2,241 ps) in the flow's view. The clock stages
ended at 15:07: after the tree and its repairs, setup -0.8 ps and hold -25.0 ps in the flow's view, and the route
balance put every region's and partition's clock pin between 850.7 ps (``u_part2``) and 899.0 ps (``u_part4``)
at SS. Global routing ended at 15:26 with no overflow (M4 24.0%, M2 20.5%, M6 20.5% of capacity). Its repair
left, in the flow's view (reports/groute_setup.rpt, groute_hold.rpt):

- setup -120.5 ps, TNS -15,839 ps, on 42 reported paths: the worst from ``g_spine[2].u_rq_stage.read_index``
  to ``u_merge.g_port[2].u_assembler.g_lane[5].lane_word[39]``, whose launch clock arrives at 967.9 ps against
  797.7 ps at the capture, behind a chain of six placement buffers (1,742.6 ps arrival). Seven paths of 90 to
  120 ps all start at that register. The third to fifth ECO passes move clock pins and cut such detours; they
  have not run on U29.
- hold -44.1 ps after 605 hold buffers in two rounds.
- the reset bounds in the path-delay group at -0.7 ps (``rst_core_n`` through partition stage 7's reset gating
  to ``g_spine[7].u_rq_stage.port_ready_n``) and -0.6 ps (``rst_noc_n`` through ``u_noc_reset_sync.stage[1]``'s
  clear arc to ``axi_arvalid``, 440.6 ps against 440 ps), from -47.6 ps at placement.

Detailed routing ran from 15:26 to 16:05 (37 minutes at 14 threads, a peak of 20.9 GB) and ended with no
violation: 1,425,301 um of wire and 707,541 vias. U18, the last top routed before, took 40 minutes at 8 threads.

.. image:: pictures/u29_unit_routed.png

U29's routed database, drawn by scripts/layout_picture.py from a DEF written from routed.odb: the eight
partitions (grey) along the north and the top's cells by module below them, the merge and the AXI side in the
middle.

The checkpoint
--------------

``make unit-checkpoint STAGE=routed UNIT_RUN=U29`` packed the routed database with the synthesized netlist, the
bump sites (the same as signoff/vcq_unit.bumps.toml), and the stitched and placed databases that the scan and own
checks read, 6 files in 20 MB, into release/vcq_unit with the digest of the inputs of the stages up to routing
(3bc1173). On a clean clone, ``make unit-checkpoint-state`` reads ``routed`` and ``current``, and the make rules
for ``build/vcq_unit/eco.odb`` unpack the routed database and the partition's final views and go straight to
sign-off's extraction and the first ECO pass (read with ``make -n``; not run from the clone).

Not done in this session, and next on U29: the seven ECO passes, finish and GDS, the top's sign-off with
``--record`` on P12's sign-off run, the own checks (with ``reset_assertion`` at SS, TT and FF on the routed and
extracted layout), ``make ir-whole``, ``make bist``, the scan shift and the hand-off. The top's stages after
global routing have not been read on U29 beyond the figures above.
