Mombasa-VCQ runs
================

Every run that decided something, in order. Timing is setup at SS (0.63 V, 100 C) and hold at FF with 5% OCV and
the specification's uncertainty, and scan flops in place of plain flops. Up to placement the clocks are ideal;
the figures of P4 to P7 and U6 are those of the sign-off command on the routed layout, and those of U4, U5 and
U7 the flow's estimate after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, lanes
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - P1
     - vcq_part, 8
     - working tree before the first RTL commit
     - detailed placement
     - -7.16
     - -51.1
     - not run
     - not routed
     - not run
     - 71,970 cells, 14,071 um2 synthesized, 52.9% placed
   * - P2
     - vcq_part, 4
     - c6ff506
     - detailed placement
     - -1.45
     - -1.45
     - not run
     - not routed
     - not run
     - 57,931 cells synthesized, 13,748 um2 placed, 53%
   * - P3
     - vcq_part, 4
     - aaae1bb
     - detailed placement
     - +0.79
     - 0
     - not run
     - not routed
     - not run
     - 53,626 cells synthesized, 13,220 um2 placed, 53%
   * - U1
     - vcq_unit, 8
     - working tree at 11:16 (top), partition snapshot of 10:00
     - placement
     - -475.0
     - -623,453
     - not run
     - not routed
     - not run
     - 36,661 top cells, 1,559 x 206 um die
   * - U2
     - vcq_unit, 4
     - c6ff506
     - placement
     - -466.6
     - -660,782
     - not run
     - not routed
     - not run
     - 36,589 top cells, 1,519 x 202 um die

   * - U3
     - vcq_unit, 4
     - a51be47 (top), partition views of an intermediate revision
     - placement
     - +35.5
     - 0
     - not run
     - not routed
     - not run
     - 29,577 top cells, 1,491 x 199 um die

   * - P4
     - vcq_part, 4
     - 0c1267b, flow 2729624
     - routed, filled, GDS, sign-off
     - -62.0
     - -741 (60 endpoints)
     - -0.7 at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 53,936 cells synthesized, 8,807 um2 of cells, 53%
   * - U4
     - vcq_unit, 4
     - 0c1267b, flow 3d770cd, partition views after P4's clock tree
     - global route (not finished)
     - -633.6 after the tree
     - -362,590
     - -5.1 at FF, 18,475 hold buffers
     - left to detailed routing
     - not routed
     - 29,427 top cells, 1,491 x 199 um die
   * - P5
     - vcq_part, 4
     - 0c1267b, ECO of c72dd74 on P4's routed database
     - ECO, routed again, filled, GDS, sign-off
     - -5.0
     - -8.0 (2 endpoints)
     - +1.6 at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 53,936 cells synthesized, 8,813 um2 of cells, 53%
   * - U5
     - vcq_unit, 4
     - 9de443d, flow 1587309 with a 45 um spine, P4's views
     - global route
     - -320.3 after the tree
     - -170,384
     - -2.7 at FF, 15,610 hold buffers
     - 4,844
     - not routed
     - 1,491 x 199 um die
   * - U6
     - vcq_unit, 4
     - 9de443d, flow 1587309 (63 um spine), P4's views; sign-off with P5's
     - routed, filled, GDS, sign-off
     - -273.1
     - -293,400 (2,256 endpoints)
     - -60.5 at FF, -77.5 at SS
     - 0
     - 0 router violations; DRC and LVS pass
     - 1,491 x 217 um die, 19,835 hold buffers
   * - P6
     - vcq_part, 4
     - 94dcd42, flow 376b2ce
     - synthesis to routed, ECO, filled, GDS, views, sign-off, by one make pass
     - +4.1
     - 0
     - +2.1 at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 54,330 cells synthesized, 8,746 um2 of cells, 53.1%, die 25,849 um2
   * - P7
     - vcq_part, 4
     - 94dcd42, ECO of 2c45abe on P6's routed database
     - ECO, routed again, filled, GDS, views, sign-off
     - +11.2
     - 0
     - +2.3 at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 54,330 cells synthesized, 8,748 um2 of cells, 53.1%
   * - U7
     - vcq_unit, 4
     - 94dcd42, flow 376b2ce, P5's views with their latency
     - global route (clock stage with the trunk and regions)
     - -244.8 after the clock stage
     - -61,560
     - -0.4 at FF after repair, 10,448 hold buffers
     - 0
     - not routed
     - 1,491 x 217 um die
   * - P8
     - vcq_part, 4
     - 94dcd42, flow 0f0bc49 (P6's stages kept by their digests, the ECO run again)
     - ECO, routed again, filled, GDS, views, sign-off: SIGNOFF PASS
     - +15.7
     - 0
     - +2.0 at FF
     - 0
     - 0 router violations; DRC and LVS pass
     - 54,330 cells synthesized, 8,748 um2 of cells, 53.1%
   * - U8a
     - vcq_unit, 4
     - 94dcd42 (U7's placement), clock stage of 5c763e1, P7's views
     - clock stage only (mid-edge region, test-clock chains, trunk rule)
     - -151.2 after the clock stage
     - -2,883
     - -30.6 at FF after repair, 10,145 hold buffers
     - not routed
     - not routed
     - 1,491 x 217 um die
   * - U8
     - vcq_unit, 4
     - 44f4fb1 (AXI output buffers, merge changes), P8's views, finish of 0bdfcab
     - routed, filled, GDS, sign-off without drc, gatesim, bench, coverage and mutants; own checks
     - -324.4 (own flat timing at SS)
     - -209,678 (3,850 endpoints)
     - -64.2 at SS, -49.6 at FF, 3,865 hold cells
     - 0
     - 0 router violations; LVS passes, DRC not run
     - 31,715 top cells synthesized, 1,491 x 217 um die
   * - U8b
     - vcq_unit, 4
     - as U8, clock stage with the mid-edge groups from their nearest taps
     - global route (scratch)
     - -161.1 at global routing
     - -38,001
     - -68.3 at FF, 3,676 hold cells at the clock stage
     - 0
     - not routed
     - 1,491 x 217 um die
   * - U9
     - vcq_unit, 4
     - de3243f (read-return data in two cycles), U8b's global route, P8's views, ECO at dd779df
     - routed, ECO with the clock balanced again on the routed wires, filled, GDS, sign-off without drc, bench,
       coverage and mutants; own checks
     - -222.9 (sign-off at SS)
     - -41,360 (1,020 endpoints)
     - -110.3 at SS, -50.1 at FF, 5,272 hold cells
     - 0
     - 0 router violations after the ECO; DRC not run
     - 31,715 top cells synthesized, 1,491 x 217 um die
   * - U9b
     - vcq_unit, 4
     - as U9, ECO again at b03e876 (scan hold repaired last), sign-off with the shift constraints and port budgets
       of b03e876
     - ECO, filled, GDS, sign-off without drc, lvs, ir, power, grid, bench, coverage and mutants; clocks, sdc,
       constrained and exceptions lost to a full disk; scan shift and BIST
     - -147.6 (sign-off at SS)
     - -19,650 (335 endpoints)
     - -111.0 at SS, -52.5 at FF, 5,309 hold cells
     - 0
     - 0 router violations after the ECO; DRC not run
     - 1,491 x 217 um die
   * - U9c
     - vcq_unit, 4
     - U9b's ECO database, a second ECO pass at 09d1699 with leaf splits and gate sizing
     - ECO, filled, GDS, sign-off without drc, lvs, ir, power, grid, bench, coverage and mutants
     - -127.1 (sign-off at SS)
     - see the record (301 endpoints)
     - -194.7 at SS, -84.7 at FF
     - 0
     - 0 router violations after the ECO; DRC not run
     - 1,491 x 217 um die
   * - U9d
     - vcq_unit, 4
     - U9b's ECO database, the second ECO pass at 31839b8 (repairs only)
     - ECO, filled, GDS, sign-off of parasitics, slack and electrical
     - -106.6 (sign-off at SS)
     - -7,293 (207 endpoints)
     - -8.7 at SS, -3.1 at FF, 5,491 hold cells
     - 0
     - 0 router violations after the ECO; DRC not run
     - 1,491 x 217 um die
   * - U10
     - vcq_unit, 4
     - d4cc533, P8's views
     - global route (scratch), stopped there
     - -261.8 at global routing
     - not recorded
     - -101.7, 4,567 hold cells by global routing
     - 0
     - not routed
     - 1,491 x 217 um die
   * - U11
     - vcq_unit, 4
     - baacd18 (merge with registered target addresses and gate enables from flops), P8's views
     - make through global route, detailed route and the first ECO pass (scratch); stopped before the second
     - -106.9 at global routing, -156.0 in the ECO's timing on sign-off's extraction of the routed database
     - not recorded
     - -52.0, 1,790 hold cells by global routing
     - 0
     - 0 router violations after detailed routing, 1,636 after the ECO
     - 1,491 x 217 um die
   * - U11e
     - vcq_unit, 4
     - U11's first ECO pass, finished and streamed (6ccd1b1)
     - sign-off of timing, logic and layout groups; scan shift and BIST on its netlist
     - -195.2 (sign-off at SS)
     - see the record
     - -218.2 at SS, -89.0 at FF
     - 0
     - 1,636 router violations; DRC not run
     - 1,491 x 217 um die
   * - U12a
     - vcq_unit, 4
     - baacd18, each request stage held under its partition (trial, not kept)
     - placement, stopped at the clock stage
     - -549.1 at placement
     - -30,996
     - not run
     - not routed
     - not routed
     - 1,491 x 217 um die
   * - U12
     - vcq_unit, 4
     - baacd18, the port ready flops held beside rq_ready (trial, not kept)
     - global route (scratch)
     - -130.9 at global routing
     - not recorded
     - -46.8 by global routing
     - 0
     - not routed
     - 1,491 x 217 um die
   * - U13a
     - vcq_unit, 4
     - relay request stages for partitions 0, 1, 6 and 7, relays left to the placer (trial)
     - placement, stopped at the clock stage
     - -405.2 at placement
     - -13,203
     - not run
     - not routed
     - not routed
     - 1,491 x 217 um die
   * - U13
     - vcq_unit, 4
     - 31be16a (relay request stages, stages and relays held in placement), P8's views
     - make through global route (scratch)
     - -116.9 at global routing
     - -26,466
     - -87.5 by global routing
     - 0
     - not routed
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - P9
     - vcq_part, 4
     - 94dcd42, flow f951800 (M5 pairs at the SRAM row ends, clock cells padded), 4 threads
     - global route (trial, not routed or signed off)
     - +0.3 at global routing
     - 0
     - +10.0 at FF
     - 0
     - not routed
     - 54,334 cells synthesized, 13,339 um2, 53%
   * - P10
     - vcq_part, 4
     - 94dcd42, flow 19cddac (the hot-spot grid built by make), 6 threads
     - make part-gds part-final-views from the power grid; sign-off
     - -40.8 by sign-off
     - -659.7
     - -1.9 at FF
     - 0
     - sign-off drc passes
     - 54,330 cells synthesized, 53%
   * - P11
     - vcq_part, 4
     - 94dcd42, flow 69cc02f (second ECO pass), 6 threads
     - P10 continued through the second ECO pass; sign-off
     - -4.3 by sign-off
     - -7.6
     - +7.1 at FF
     - 0
     - sign-off drc passes (274 router violations left)
     - 54,330 cells synthesized, 53%
   * - U14
     - vcq_unit, 4
     - 31be16a, flow 531f369 (clock gates sized to their loads after the leaf splits), P8's views
     - clock stage and global route from U13's placement (scratch)
     - -110.6 at global routing
     - -38,795
     - -51.7 by global routing
     - 0
     - not routed
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U15
     - vcq_unit, 4
     - 31be16a RTL, flow 19cddac, P10's views
     - make unit-gds through global route, stopped before detailed routing
     - -115.0 at global routing
     - -18,924
     - -44.7 by global routing
     - 0
     - not routed
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - P12
     - vcq_part, 4
     - 94dcd42, flow 4c8af0b (second ECO pass at a 20 ps setup margin), 6 threads
     - P11's first ECO database continued through the second ECO pass; sign-off
     - +15.8 by sign-off
     - 0
     - +7.1 at FF
     - 0
     - sign-off drc passes (385 router violations left)
     - 54,330 cells synthesized, 53%
   * - U16
     - vcq_unit, 4
     - 31be16a RTL, the balance stage of 0c73776 (U16: roots and gates; U16b: with leaf splits and leaves to 20 ps after the target), P11's views
     - balance stage and global route from U15's clock database (scratch)
     - -143.0 (U16b: -150.8) at global routing
     - -37,447 (U16b: -42,714)
     - -25.8 (U16b: -35.9) by global routing
     - 0
     - not routed
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U17
     - vcq_unit, 4
     - 31be16a RTL, flow 0c73776 (balance stage on the global route, trunk rule kept), P12's views
     - make unit-gds from synthesis
     - -87.8 at global routing
     - -15,861
     - -49.8 by global routing
     - 0
     - detailed routing stopped (see its record)
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U18
     - vcq_unit, 4
     - 31be16a RTL, flow 4f4f90c (gates cut to 24 registers within 40 um, trunk rule off), P12's views
     - make unit-gds from U17's placement through both ECO passes, finish and GDS; sign-off stopped after drc
     - -81.3 at global routing; -99.7 routed and -75.4 after the first ECO pass, on sign-off's extraction in the flow's view; by sign-off after the second pass -50.1 inside (u_bist.hold into u_merge.ar_select) and -69.6 on outputs (axi_wdata)
     - -22,664 at global routing; -3,613 after the first ECO pass; by sign-off after the second -930 inside and -2,184 on outputs
     - -33.1 at global routing; -26.7 routed; by sign-off after the second pass -0.3 at SS, output hold -9.9 at FF; shift: jtag_trst_n removal -120.0
     - 0
     - router: 0 violations; sign-off drc and lvs pass
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U19
     - vcq_unit, 4
     - 31be16a RTL, flow 4f22690 (third ECO pass on the clock pins), P12's views
     - make unit-gds from U18's second ECO pass: third pass, finish, GDS; sign-off from the checkout of 4f22690
     - -29.2 inside (u_merge.attribute_owner into u_merge.g_port[7].ready), -49.4 on outputs (axi_wdata), by sign-off
     - -148 inside on 14 endpoints, -929 on 39 outputs
     - -15.9 at FF, -16.9 at TT (a target address behind a new clock chain); shift: jtag_trst_n removal -120.6
     - 0
     - router: 0 violations
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U20
     - vcq_unit, 4
     - 31be16a RTL, flow b493f24 (third pass: chains within 5 um, TAP delay cells), P12's views
     - make unit-gds from U18's second ECO pass: third pass, finish, GDS; not signed off
     - not measured
     - not measured
     - not measured
     - 0
     - router: 0 violations
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U21
     - vcq_unit, 4
     - 31be16a RTL, flow dcc52a2 (third pass with buffer detours cut, launch moves for register misses, slew buffers on two-load nets), P12's views
     - make unit-gds from U18's second ECO pass: third pass, finish, GDS; sign-off from the checkout of dcc52a2, stopped after its slack and electrical items
     - -42.9 inside (u_cfg.g_offset[6].offset[8] into u_merge.g_port[6].target_high[39]), -4.7 on outputs (axi_awaddr behind u_axi_write.select[8]), by sign-off
     - -290 inside on 20 endpoints, -28 on 13 outputs
     - -13.1 at FF, -7.1 at TT, -2.9 at SS (scan inputs); shift: the TAP's removal passes
     - 0
     - router: 0 violations; sign-off lvs passes, drc not reached
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U22
     - vcq_unit, 4
     - 31be16a RTL, flow 8de3ef0 (fourth ECO pass with hold room on the adders' short branches), P12's views
     - make unit-gds from U21's third pass: fourth pass, finish, GDS; sign-off from the checkout of 8de3ef0, recorded in runs/signoff.csv
     - -37.8 inside (a header address into u_merge.g_port[5].target_high[38]), -7.7 on one output (axi_awaddr[29]), by sign-off
     - -138 inside on 12 endpoints, -7.7 on 1 output
     - func passes at every corner; shift -0.6 at FF (one scan input)
     - 0
     - router: 0 violations; sign-off drc and lvs pass
     - 33,883 top cells synthesized (34,387 by sign-off's count), 1,491 x 217 um die
   * - U23
     - vcq_unit, 4
     - 31be16a RTL, flow aacc8cf (part C onto buffer-driven nets only; part I moves clock buffers off shared rails), P12's views
     - make unit-gds from U18's second ECO pass: third and fourth pass, finish, GDS; sign-off of slack, clocks, electrical and ir alone from the checkout of aacc8cf, stopped after slack and electrical
     - -19.1 inside (u_merge.attribute_owner[2] into u_merge.g_port[7].ready), -3.8 on outputs (axi_awaddr[29] behind u_axi_write.select[8]), by sign-off
     - -61.2 inside on 9 endpoints, -4.8 on 3 outputs
     - func -5.4 at FF on 3 target addresses; shift passes
     - 0
     - router: 0 violations; sign-off drc and lvs not run
     - 33,883 top cells synthesized (34,387 by sign-off's count), 1,491 x 217 um die
   * - U24
     - vcq_unit, 4
     - 31be16a RTL, flow 6e0915f (fifth ECO pass with part J on sign-off's extraction of the fourth), P12's views
     - make unit-gds from U23's fourth pass: fifth pass, finish, GDS; sign-off from the checkout of 0079c66, recorded in runs/signoff.csv
     - +0.7 inside; -0.6 on 2 outputs (axi_awaddr[21] and [27] behind u_axi_write.select[8]), by sign-off
     - -1.0 on 2 outputs
     - -5.4 at FF on one scan input (u_merge.g_port[7].ready/SI) in func and shift
     - 0
     - router: 0 violations; sign-off drc and lvs pass; IR VDD 6.42 mV, VSS 6.41 mV
     - 33,883 top cells synthesized (34,387 by sign-off's count), 1,491 x 217 um die
   * - U25
     - vcq_unit, 4
     - 31be16a RTL, flow d93e719 (sixth ECO pass: repair only, sizing and swaps for setup, outputs' budgets as sign-off's, 2 ps margins), P12's views
     - make unit-gds from U24's fifth pass: sixth pass, finish, GDS; sign-off from the checkout of 442699a, recorded in runs/signoff.csv
     - +2.7 inside, +1.1 on outputs, by sign-off
     - 0
     - +1.2 at FF in func, +1.4 at FF in shift
     - 0
     - router: 0 violations; sign-off drc and lvs pass; IR VDD 6.42 mV, VSS 6.41 mV; SIGNOFF OPEN on levels alone
     - 33,883 top cells synthesized (34,387 by sign-off's count), 1,491 x 217 um die
   * - U26
     - vcq_unit, 4
     - 31be16a RTL, flow e6ca350 (seventh ECO pass: partition 3's extra balance stage taken out), P12's views
     - make unit-gds from U25's sixth pass: seventh pass, finish, GDS; not signed off
     - +2.5 in the flow's view on sign-off's extraction of U25, before the edit's wire; not read by sign-off
     - not read
     - not read
     - 0
     - router: 0 violations on 7 rerouted nets
     - 33,883 top cells synthesized, 1,491 x 217 um die
   * - U27
     - vcq_unit, 4
     - 58dd596 RTL and flow (TAP update edge, link stop, kept crossing FIFOs, committed R and B), P12's views built again
     - make unit-gds from synthesis; in detailed routing when its build folder was lost with a change of machine, ECO passes not run
     - -62.4 at global routing (u_merge.old_pending_q into u_merge.w_select[67]), flow's view
     - -16,678 at global routing, flow's view
     - -27.2 at global routing, flow's view
     - 0
     - not routed to the end
     - 34,279 top cells synthesized with the partition stages, 1,491 x 217 um die
   * - U28
     - vcq_unit, 4
     - 573835e RTL and flow (U27's RTL; functional constraints time the NoC reset through its synchronizers' clear arcs), P12's views built a third time
     - make unit-gds from synthesis; placed, in the clock stages at the end of the session, ECO passes not run
     - -115.4 at placement (u_merge.in_ready[7]), flow's view; rst_noc_n's bound -47.6 at axi_arvalid
     - -2,241 at placement, flow's view
     - not read
     - not read
     - not routed
     - 34,279 top cells synthesized with the partition stages, 1,491 x 217 um die
   * - U29
     - vcq_unit, 4
     - 573835e RTL and constraints, flow 7c5d11f (top at 14 threads), P12 built a fourth time and released
     - make unit-gds from synthesis; routed, kept as a checkpoint, ECO passes not run
     - -120.5 at global routing (g_spine[2].u_rq_stage.read_index into port 2's assembler), flow's view; rst_noc_n's bound -0.6 at axi_arvalid
     - -15,839 at global routing, flow's view
     - -44.1 at global routing, flow's view
     - 0
     - router: 0 violations
     - 34,279 top cells synthesized with the partition stages, 1,491 x 217 um die

Records: P1, P2 and P3 in `partition placement <p2_partition_placement.rst>`_, U1, U2 and U3 in `top placement
<u2_unit_placement.rst>`_, P4 in `partition to routed GDS <p4_partition_route.rst>`_, U4 in `top level toward
routing <u4_unit_route.rst>`_, P5 in `partition ECO <p5_partition_eco.rst>`_, U5 and U6 in `top level to routing
<u6_unit_route.rst>`_, P6 in `partition from the changed RTL <p6_partition.rst>`_, P7 in `partition ECO for port skew and slew
<p7_partition_eco.rst>`_, U7 in `top clock distribution
<u7_unit_clock.rst>`_, P8 in `partition signed off <p8_partition.rst>`_, U8a in `second clock distribution tried
<u8a_unit_clock_trial.rst>`_, U8, U8b and U8c in `top routed on the signed-off partition <u8_unit_route.rst>`_, U9 in `top with the clock balanced
again in the ECO <u9_unit_eco.rst>`_, U9b, U9c, U9d, U10 and U11 at global routing in `top with scan hold repaired last and the merge's registers
<u9b_unit_eco.rst>`_, U11 routed, U11e, U12a, U12, U13a and U13 in `top with the changed merge routed, and the
request stages under their partitions <u11_unit_route.rst>`_, P9 in `partition hot spots, trial to global routing <p9_part_ir_trial.rst>`_, P10, P11 and P12 in `partition with the hot-spot grid <p10_partition.rst>`_, U14 and U15 in `clock gates sized to their loads, and the top on P10's partition <u14_unit_gates_u15.rst>`_, U16 to U18 in `the top's clock balanced again on a global route <u16_unit_balance.rst>`_, U18's sign-off and U19 in `the top's sign-off after its second ECO pass, and a third pass on the clock pins <u18_unit_signoff.rst>`_, U20 to U22 in `the top's third ECO pass with detours, launch moves and hold room <u20_unit_eco.rst>`_. U23 and U24 in `the top's clock buffers moved off shared rails, and a fifth ECO pass <u23_unit_eco5.rst>`_. U25 and U26 in `the top through a sixth ECO pass that only repairs <u25_unit_eco6.rst>`_. U27 in `the top from synthesis on the changed crossings and TAP <u27_unit_crossings.rst>`_. U28 in `the NoC reset's bound through its synchronizers, and the top from synthesis again <u28_unit_reset_bound.rst>`_. U29 and P12's fourth build in `the partition released into the repository, and the top from synthesis at 14 threads <u29_unit_release.rst>`_. The BIST on the final netlists of U6 and P6 is in `BIST over JTAG <bist_netlist.rst>`_.
