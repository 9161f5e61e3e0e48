The top's third ECO pass with detours, launch moves and hold room (runs U20 to U22)
===================================================================================

All three runs continue U18's second ECO pass (``build/vcq_unit/eco2.odb``, made at 4f4f90c on P12's views) in
``build/vcq_unit``, at 8 threads, with the partition's views of P12.

U20: the third pass with the chain radius and the TAP's delay cells
-------------------------------------------------------------------

U20 is ``make unit-gds`` at b493f24: the third pass again, with a chain serving only registers within 5 um of its
first one (d78bec0) and the delay cells behind ``jtag_trst_n`` and ``scan_in[35]`` (720eb51), then finish and
GDS. The pass made 17 chains of 26 buffers (U19: 14 and 21), moved one launching register and put two HB4xp67 in
front of ``jtag_trst_n``'s input buffer and one in front of ``scan_in[35]``'s; the detailed route ended with no
violation. U20 was not signed off: while it was routed, a reading of U19's database (below) found the cause of
its worst output misses, and its changes went into U21, which repeats U20's edits and adds its own.

What U19 left, read on its database
-----------------------------------

A scratch session loaded U19's third-pass database with sign-off's extraction of it and the flow's constraints
with the output budgets as numbers (``setup -49.4`` at sign-off read -48.7 ps there):

- ``u_axi_write.select[2]`` to ``axi_wdata[189]``: the register's output buffer ``place46819`` (x = 742.6 um)
  drove an inverter ``_37422_`` at x = 651.3 um, beside the slice's western muxes, then ``place43425``
  (653.0), ``wire49447`` (698.1) and ``wire53655`` (726.5), whose 30 loads stand between x = 745 and 794 um:
  167 um of wire between two cells 16 um apart, and 118 ps of the path at SS. Those 30 loads were the 30 of the
  39 missed outputs that ``select[2]`` launched.
- ``u_merge.g_port[7].ready``: the launch ``u_merge.attribute_owner[4]`` is clocked at 894.4 ps at SS through the
  ``middle1`` region and its ECO chain, the capture at 786.7 ps through ``middle3``; the capture could take no
  chain since the paths that it launches had 60.3 ps.
- ``u_merge.g_port[*].target_high``: launched by header addresses on gated clocks (926.3 ps at SS for
  ``g_port[7]``'s ``header_address[15]``) and captured at about 787 ps. The third pass could chain none of them,
  since hold at their data inputs runs through the short branch of the address adder: ``offset[32]`` through the
  last carry cell and the sum gate, 18.2 ps at FF against the 39 ps that two stages and the margin need.

Three edits followed (dcc52a2), each in the third pass: a detour of buffers and inverters on a missed path is cut
short (E, ``flow/tcl/unit_eco_detour.tcl``); the launching register of a register miss whose capture takes no
chain is tried as a missed output's is (F); a load near the slew limit on a net of two loads gets a buffer (G).
Tried first in a scratch session on U18's second pass, E took each of ``select[2]``'s 30 muxes on its own, with
an inverter each on the register's output; it now takes only a buffer or an inverter of the run, whose whole
fanout then takes the short way, never from a register, with one inverter for each source. G first took 35
loads at eco.tcl's 10% margin, most of them partition inputs at 288 to 300 ps that sign-off passes, and now takes
loads within 3% of the limit.

U21: the third pass with E, F and G
-----------------------------------

U21 is ``make unit-gds`` at dcc52a2: the third pass from U18's second, finish and GDS, in 35 minutes (U20 took 35 too). The pass:

- E: one detour, ``wire53655`` re-driven from a new INVx3 beside ``place46819`` (152 um of wire saved, about
  121 ps at SS as this session read it, without the new net's wire);
- B: 17 chains of 26 BUFx4, as in U20;
- F and C: five launching registers of register misses went to C, and six registers moved up their tree:
  ``u_axi_read.g_entry[1].presented`` (31.5 ps), ``u_cfg.g_offset[6].offset[19]`` (56.3 ps, onto its clock
  gate's output), ``u_merge.attribute_owner[4]`` (41.0 ps), ``g_port[5]``'s ``header_address[14]`` (58.9 ps) and
  ``[6]`` (31.6 ps, not further for hold) and ``g_port[7]``'s ``header_address[15]`` (63.3 ps);
- D: the delay cells behind ``jtag_trst_n`` and ``scan_in[35]``;
- G: six loads at 315.2 to 336.4 ps on nets of two loads buffered, ``wire54253/A`` among them;
- then the second pass's repair: 29 buffers on 37 slew misses, 73 cells resized, 19 hold buffers; 318 nets
  routed again, no router violation.

Sign-off ran from the checkout of dcc52a2 (``signoff run signoff/vcq_unit.toml -D part_views=build/vcq_part/final_views
-j 8 --record``). It was stopped after 52 minutes, once its slack and electrical items had ended, so that the
fourth pass (U22) could use the machine's memory; its DRC, clocks, IR, routing, macros, sdc, constrained,
exceptions, levels, goals, faults and record items did not end, and the run has no verdict. The items that ended:

============ ========================================================================================================
Check        Result
============ ========================================================================================================
lock         pass; rebuilt pass
size, design pass (2 of 2, 14 of 14)
structure    pass (7 of 7); equiv pass (6 of 6, with scan_en and test_mode at 0)
bench        pass (18 of 18), coverage pass (3 of 3), mutants pass (2 of 2 items)
gatesim, rtl pass (24 of 24, 6 of 6)
power        pass (5 of 5)
placement    pass (4 of 4)
lvs          pass (7 of 7; the GDS's metal and vias traced to the cells' pins)
crossings    pass (10 of 10)
parasitics   pass (3 of 3); corners pass (11 of 11); grid pass (7 of 7)
electrical   open: 1 pin over 320 ps at SS in both modes, ``wire55210/A`` 338.2 ps (a wire buffer that the pass's
             own repair made, whose net it timed without its wire)
slack        open: 30 of 39 items pass (below)
============ ========================================================================================================

The slack items that failed, against U19's::

    func   SS  setup         -42.9 ps  u_cfg.g_offset[6].offset[8] into u_merge.g_port[6].target_high[39];
                                       20 endpoints, -290.4 ps in all      (U19: -29.2 ps, 14 endpoints, -148)
    func   SS  output setup   -4.7 ps  u_axi_write.select[8] into axi_awaddr[29]; 13 outputs, -28.1 ps
                                                                           (U19: -49.4 ps, 39 outputs, -929)
    func   SS  hold           -2.9 ps  u_cfg.g_offset[3].offset[13] into a header address's scan input (1)
    func   TT  hold           -7.1 ps  2 scan inputs                      (U19: -16.9 ps)
    func   FF  hold          -13.1 ps  u_merge.g_port[7]...lane_word[48] into u_merge.w_select[41]'s scan
                                       input; 6 endpoints, -22.2 ps       (U19: -15.9 ps)
    shift  SS  hold           -2.9 ps  as in func (1)       (U19: removal -120.6 ps, scan hold -18.6 ps)
    shift  TT  hold           -7.1 ps  (2)
    shift  FF  hold          -13.1 ps  (5); output hold -1.3 ps on axi_wdata[188] (1)

The TAP's removal and scan-input misses of U19 are gone (part D). The write-data outputs behind ``select[2]``
no longer miss (part E); ``select[8]``'s AW fields miss by 4.7 ps, whose register's inputs had 24.6 ps at SS, too
little to move its clock. The internal setup misses are the target addresses and one ready, as in U19, but from
launching registers that F did not move: ``g_offset[6].offset[8]`` (clocked at 926.2 ps at SS behind the
offsets' clock gate, against 797.1 ps at the capture), ``g_port[5]``'s ``header_address[8]``, ``g_port[7]``'s
``header_address[16]`` and ``u_merge.attribute_owner[1]``. ``offset[19]``, moved onto the gate's output, adds
its pin and wire to the ICGx1's load, so the other offsets arrive later than the pass counted. The worst setup
miss is therefore 13.7 ps worse than U19's, on fewer paths than before in all (-290 against -148 ps inside, but
-28 against -929 ps on the outputs). The hold misses at FF are scan paths into registers whose leaf or upper
tree net gained a moved register (``w_select[41]`` behind ``clkbuf_1_1_0_clk_core_middle1_net``, which took
``attribute_owner[4]``): the pass times a moved pin's new wire without parasitics.

The BIST (clean, checkerboard, five planted faults) and the scan shift through 4 and 36 chains pass on U21's and
P12's final netlists (``make bist bist-fails scan-shift scan-shift-fails``); the broken copies of both fail as
they should.

.. image:: pictures/u21_unit_routed.png
   :width: 800

The picture, by ``scripts/layout_picture.py`` from U21's final DEF, shows no change at this scale from U19's:
the pass moves a few dozen cells.

U22: a fourth ECO pass with hold room
-------------------------------------

What U21 left, read from its sign-off reports: the target addresses were launched by header addresses and
offsets that the third pass had not moved, and the registers that it had moved onto a clock gate's output loaded
that gate (``u_cfg.g_offset[6]``'s ICGx1 drove 4.05 fF at 65 ps of slew, and the other offsets came at 926.2 ps
at SS). The capture registers could take no chain, since hold into them ran through the adder's short branches.
A fourth pass (c58d25b, 8de3ef0) reads sign-off's extraction of U21's third-pass database, puts delay cells on
those branches (part H, ``flow/tcl/unit_eco_hold_room.tcl``) and runs the third pass's edits and repair again. Its
first trial crashed in the timer (SIGSEGV in getProperty), since it kept the list of paths across its edits; it
now lists the misses first. That trial also showed two cells a register too few: each mends one branch.

U22 is ``make unit-gds`` at 8de3ef0 in 35 minutes (the extraction of U21's third pass before it, 2.5 minutes):

- H: 20 HB4xp67 in front of 7 target-address registers' short branches; five reached the hold that their chains
  need, and ``g_port[5].target_high[38]`` and ``g_port[7].target_high[33]`` stayed 1.3 and 1.8 ps short at FF
  after four cells each;
- B: 7 chains of 8 BUFx4 (``g_port[6].target_high[37]`` and ``[39]`` two stages each);
- F and C: three launching registers moved up their tree, ``u_merge.attribute_owner[1]`` by 51.0 ps,
  ``g_port[5]``'s ``header_address[8]`` by 73.8 ps onto its header gate's output, and ``g_port[7]``'s
  ``header_address[16]`` by 63.4 ps; ``u_axi_write.select[8]`` kept (its inputs had 23.7 ps);
- E and G: nothing left to take;
- the repair: 4 buffers on 13 slew misses, 18 cells resized, 9 hold buffers; 122 nets routed again, no router
  violation.

Sign-off ran from the checkout of 8de3ef0 (``signoff run signoff/vcq_unit.toml -D part_views=build/vcq_part/final_views
-j 8 --record``, P12's views). The slack items that failed, against U21's::

    func   SS  setup         -37.8 ps  g_port[5].u_assembler.header_address[7] into g_port[5].target_high[38];
                                       12 of 34,856 endpoints, -138.0 ps in all   (U21: -42.9 ps, 20, -290.4)
    func   SS  output setup   -7.7 ps  u_axi_write.select[8] into axi_awaddr[29]; 1 of 708 outputs
                                                                                  (U21: -4.7 ps, 13, -28.1)
    shift  FF  hold           -0.6 ps  scan_in[33] into g_spine[4].u_edge.rx_data[100]'s scan input (1)

Hold in mode func passes at SS, TT and FF (U21: -13.1 ps at FF), and no pin is over the slew limit (worst 311.1 ps
at SS on a clock gate's test enable; U21: ``wire55210/A`` at 338.2 ps). The setup misses at SS (endpoints)::

    -37.8  g_port[5]'s header_address[7] into its target_high[38] (1)
    -27.3  g_port[7]'s header_address[20] into its target_high[33] (1)
    -18.5  u_merge.attribute_owner[2] into g_port[7].ready (1)
    -17.6  u_cfg.g_offset[6].offset[8] into g_port[6].target_high[29] (1)
     -9.3  u_axi_read.r_id[0] into the R FIFO's entry-1 gate enables (5)
     -2.2  u_bist.hold into the AR FIFO's entry-1 gate enables (2)
     -0.5  u_bist.bist_addr[5] into g_spine[7].u_part_stage/bist_addr[5] (1)

The worst is a register behind the header gate ``g_port[5].u_header_gate.u_icg_c5``, at 957.8 ps at SS: the
third pass had moved ``header_address[14]`` and the fourth ``header_address[8]`` onto that ICGx1's output, which now
drives 5.97 fF at 93.9 ps of slew (71.6 ps of delay), so every other register behind it arrives later than the
passes counted. Moving a register onto a clock gate's output is the weak point of part C: the check looks at the
net that the register leaves, not at what drives the net it joins. The two registers that part H left 1.3 and
1.8 ps short of their chain's hold are the first two misses.

The run ended SIGNOFF FAIL (27 passed; failed: clocks, electrical; open: slack, levels; record not applicable,
its 17 figures written to runs/signoff.csv, the top's first rows there). Besides slack:

============ ========================================================================================================
Check        Result
============ ========================================================================================================
lock         pass; rebuilt pass; size, design, structure, equiv (with scan_en and test_mode at 0) pass
bench        pass (18 of 18); coverage, mutants (2 of 2 items), gatesim (24 of 24), rtl (6 of 6) pass
crossings    pass (10 of 10); placement, power (447.33 mW), grid, parasitics, corners, macros pass
lvs          pass (the GDS's metal and vias traced to the cells' pins)
drc          pass (3 of 3; the deck on 660 of the die's 3,300 windows, the command's draw)
electrical   fail on the pending row alone: no pin is over a limit, and the row, read from the checkout when the
             run began, had nothing left to stand for; it is now removed
clocks       fail: clock-pin slew 60.5 ps at TT in both modes on 2 of 14,950 pins (limit 60 ps), worst
             ``u_merge.g_port[5].u_assembler.header_address[14]/CLK``, the register that the third pass moved onto its
             header gate's output; a pending row now stands for it. Port-register skew passes
sdc          pass (23 of 23); constrained (19 of 19), exceptions (3 of 3) pass
ir           pass: VDD 8.08 mV (1.15%) and VSS 6.24 mV at virus power, both at (838.4, 37.0 um) by the core trunk
             buffers ``clk_core_trunk_l1_4_1`` and ``clk_core_trunk_l3_4_1``, as in U19
routing      pass (6 of 6)
levels       open: the partition's report (P12's run again) is SIGNOFF OPEN on its listed ``forced_alloc`` rows
goals, faults pass
============ ========================================================================================================

Sign-off has not been run again with the pending list as it now stands (the electrical row removed, a clocks
row added), so no verdict of that list is on record; by the items above it would leave clocks, slack and levels
open.

``make ir-whole`` on U22's and P12's sign-off solutions sums each partition's own drop with the top's at its feed
sites, at 1.25 times the virus power: every rail of every partition passes, worst ``u_part5`` VDD at 6.37 mV of
21 mV (1.25 x (2.16 mV in the top + 2.94 mV in the partition)); the top's own pins drop at most 8.08 mV on VDD and
6.24 mV on VSS at the analysed power, 10.10 and 7.80 mV at 1.25 times.

The BIST (clean, checkerboard, five planted faults; ``bist-fails`` fails as it should) and the scan shift through
4 and 36 chains pass on U22's and P12's final netlists. ``scan-shift-fails`` failed on its second run with the
same netlists, since the broken hold copy's trace table was up to date and the report that it reads had been
removed; it now removes the table too (be49e54), and passed twice in a row after that.

.. image:: pictures/u22_unit_routed.png
   :width: 800

IR maps of U22 at virus power, by ``scripts/ir_picture.py`` from sign-off's solutions on a common scale of 0 to
8.4 mV, VDD and then VSS:

.. image:: pictures/u22_unit_ir_vdd.png
   :width: 800

.. image:: pictures/u22_unit_ir_vss.png
   :width: 800

What is next: part C should not move a register onto a net that a clock gate drives, or should count the load
it adds there, which would also undo U22's clock-slew miss; the two target addresses that part H left short by
1.3 and 1.8 ps need a fifth delay cell or a larger one; ``select[8]`` needs room at its inputs from
``axi_awready``, whose hold buffer (69 ps at SS) sits on its setup path.
