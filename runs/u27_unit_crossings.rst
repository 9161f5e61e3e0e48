The top from synthesis on the changed crossings and TAP (run U27)
=================================================================

U27 is ``make unit-gds`` from synthesis on the RTL after four changes to the top, all in ``vcq_unit``: the TAP's
update edge (5fd278a), the link stop and the crossing logic's reset (b967cf1), and the crossings' handling of a
NoC reset (a12daf0, f822057). None of them touches the partition, whose files are unchanged since P12. The build
folder of P12 and of U25 and U26 was lost with a change of machine, so P12 was built again from the committed
files first.

The RTL changes
---------------

**BIST start on the wrong TCK edge.** ``vcq_tap`` loaded ``BIST_CTRL`` in its rising-edge block while in
Update-DR, that is at the edge that leaves the state, where IEEE 1149.1 updates on the falling edge. With TCK
stopped low after the falling edge no run started, and the requests went on. The instruction register and
``BIST_CTRL`` are now loaded on the falling edge, with ``jtag_trst_n`` as an asynchronous reset.

**Link stop through gates.** ``core_run`` was ``core_run_q & ~trigger``, and both reset terms of ``trigger`` fall
asynchronously, so the flops of the merge, the read return and the FIFOs' write sides could take the stop at
different edges. ``core_run`` is now the flop alone, the NoC reset as seen on the core side passes a two-stage
synchronizer first, and the crossing logic takes its reset through ``u_func_reset_sync``.

**A withdrawn R beat written into the read FIFO.** Since b967cf1 the read FIFO was pushed from the registered
ready with the entry from the live R inputs. A subordinate reset with ``rst_noc_n`` drops ``axi_rvalid`` and may
drive any ID and data, and at the first ``clk_noc`` edge after the assertion the ready flop had not yet seen the
reset, so that entry was pushed and sent to a partition whose head had no fetch. The beat is now written at that
edge but made visible by a commit two edges later, through two flops that the NoC reset clears. Every path from
``rst_noc_n`` is bounded to one ``clk_noc`` period, so a reset that asserted before the writing edge has cleared
the second flop in time. B responses pass two registers the same way.

**A write granted after a NoC reset cleared with the FIFO.** After b967cf1 the core side runs for up to three
``clk_core`` edges after ``rst_noc_n`` asserts, and the merge went on pushing requests into FIFOs that the round
then cleared, so a write whose last word was taken after the assertion was lost. The write and fetch FIFOs are
now flushed only by a round after a core reset (flags ``owed`` and ``drop`` in ``vcq_link_reset``). After a NoC
reset alone they keep their pointers, the NoC side presents what it had not taken, and the fences and the
outstanding fetches are loaded from what the FIFOs hold. The first version loaded them whenever the link was down,
which the message model showed to take the NoC side's first pops after the round as lost (C10 in the protocol
models), and the unit bench failed on it in three runs. f822057 loads them at the clear of the round, which now
lasts two edges.

=========================== ========================================== ==========================================
Test                        Before                                     After (58dd596)
=========================== ========================================== ==========================================
``bist_tck_stop``           102 writes presented more than 24 cycles   run starts at the falling edge, ``done``
                            after the Update-DR, ``done`` 8,603 cycles  6,556 cycles after it, no late request
                            after it                                   but the waiting write
``reset_stop``              third NoC reset: a fetch never ended       16 NoC resets, 320 fetches on AR
``reset_rbeat``             first of 8 trials: read data for queue 5   8 trials pass, prefill results exact
                            with no fetch outstanding (24.6 us)
``reset_assembly``          ninth write lost in 8 of 16 trials, which  16 trials, 0 writes lost
                            undisturbed reached AW 5.4 ns after the
                            assertion
message model               C10 on a12daf0 alone                       15,375,182 states, no error, 12 covers
=========================== ========================================== ==========================================

The whole unit bench, coverage and mutants pass on 58dd596 (``signoff run signoff/vcq_unit.toml --only
lock,design,bench,coverage`` and ``--only mutants``, and CI on a clean clone in 22 minutes). ``reset_waiting``'s
NoC rounds were changed to the new rule, under which the presented request and the one behind it are lost and
the others are accepted once after the reset. The interface manual (Resets) states the rule, and two figures that
it changed: responses accepted fewer than 12 ``clk_noc`` cycles before a NoC reset can be dropped (10 before, now
two cycles later through the commit, derived and not measured), and a core reset in the release of a round for a
NoC reset alone lets the NoC side take kept requests for up to 11.8 ns, inside the reset's minimum length.

P12 built again
---------------

``make part-gds part-final-views`` from the committed files repeated P12: the second ECO pass's router ended with
385 violations of its own, as before, and the final views of the three corners were written one run each, as
the flow now does.

U27
---

``make part-gds part-final-views`` was followed by the partition's sign-off (``make signoff-part-run JOBS=6``) on
the rebuilt P12, with the gate-level pending row narrowed to the ``forced_alloc`` run. It gave **SIGNOFF OPEN**
with 26 checks passing and bench, coverage, mutants and gatesim open on their pending rows. Gatesim judged all 24
items: 22 passed, and the two of ``test=single_head+forced_alloc,seed=3`` (synthesized and final netlist) failed
as the RTL run does::

    OPEN  gatesim      22 of 24 items passed, 1924 s
        fail synth/test=single_head+forced_alloc,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
        fail final/test=single_head+forced_alloc,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL ...

The run was not recorded (no ``--record``), and the partition's figures in the README remain those of P12.

U27
---

``make unit-gds`` started at 58dd596 on the rebuilt P12's final views. Synthesis gave 34,279 cells in the top with its
partition stages and without the partitions, by the synthesis report's count (U18 to U26 are listed at 33,883,
and the two counts were not compared cell by cell). By the end of this session it had passed placement, the clock
stages and global routing, and was in detailed routing. Figures are the flow's own:

=============== ================ ================ ========================================================
Stage           Setup WNS        Hold WNS         Note
=============== ================ ================ ========================================================
clock (cts)     -4.8 ps          -24.0 ps         TNS -74.9 ps
global route    -62.4 ps         -27.2 ps         TNS -16,678 ps, no overflow, 1,556,782 um of wire
=============== ================ ================ ========================================================

The worst paths at global routing are the merge's write selects from ``old_pending_q`` (-62.4 ps into
``u_merge.w_select[67]``), the stream inputs of partition 3 (``ss3_data[122]``, -62.0 ps) and the crossing reset
into the west read-return stage (``u_func_reset_sync.stage[1]`` to ``u_rr_west.last_out[0]``, -60.3 ps). In the
path-delay group, ``rst_core_n`` reaches ``g_spine[7].u_rq_stage.port_ready_n`` through partition 7's stage at
-49.9 ps against its 888.9 ps bound. The ECO passes, which closed paths of these kinds in U18 to U25, are still to
run. Congestion at global routing, from the router's final report::

    M2    20.64%   M3    12.38%   M4    24.01%   M5    3.78%   M6    20.60%   M7    0.00%
    Total 14.04%, overflow 0 / 0 / 0

.. image:: pictures/u27_unit_groute.png

The picture, by ``scripts/layout_picture.py`` from the global-routed database, shows the same arrangement as
U25: the partitions along the north and the top's logic in the spine band, densest under partitions 3 and 4.

The reset bound
---------------

The commit of R beats and B responses rests on every path from ``rst_noc_n`` to the flops that it clears staying
within one ``clk_noc`` period. The constraints bound the reset ports with ``set_max_delay``, but STA times a reset
synchronizer's asynchronous clear only to its reset pin, so the paths beyond it, through the clear arc to
``noc_rst_n`` and its loads, were not timed by the flow. The project's flat timing in func at SS now times them
with the clear arcs enabled (``reset_assertion`` in ``make own-checks``). On U27's placed netlist, without wires::

    reset_assertion: pass  rst_core_n: worst slack 142.9 ps to u_part7/u_seq/desc_first[2]$_DFFE_PP_/D, 11172 endpoints, 11168 beyond the synchronizers
    reset_assertion: pass  rst_noc_n: worst slack 278.4 ps to u_axi_read.outstanding[27]$_SDFF_PN0_/D, 114 endpoints, 111 beyond the synchronizers

On the bad netlist of ``make own-checks-fails``, which now also puts 40 buffers in front of the R commit
flop, made here from the placed database and run through the func and SS flat timing alone (not through the
whole target), it fails::

    reset_assertion: FAIL  rst_noc_n: worst slack -558.7 ps to u_axi_read.r_commit$_SDFF_PN0_/D, 114 endpoints, 111 beyond the synchronizers

The path to ``u_axi_read.r_commit`` arrived at 296.5 ps at global placement. The check has not run on a routed
database with parasitics; it will with the own checks of U27. Whether the sign-off command's slack check times
these arcs was not determined, so the project's check stands for it.

Not done
--------

U27 has not been routed to the end, through its ECO passes, signed off at either level or run through the own
checks. Every top figure in the README is still U25's.
