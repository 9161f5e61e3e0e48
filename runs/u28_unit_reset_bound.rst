The NoC reset's bound through its synchronizers, and the top from synthesis again (run U28)
============================================================================================

U28 is ``make unit-gds`` from synthesis at 573835e, on the same RTL as U27 (58dd596, with only comments changed
since) and with the functional constraints changed as below. U27's build folder and P12's were lost with a change
of machine before U27 left detailed routing, so P12 was built again from the committed files first, a third time.

P12 built again
---------------

``make part-gds part-final-views`` from the committed files repeated P12: the second ECO pass's router ended with
385 violations of its own, as in both earlier builds, and the three corners' final views were written one run
each. The partition's sign-off (``make signoff-part-run JOBS=6``) was started beside U28 and had not ended when this
record was written.

The reset bound in the constraints
----------------------------------

The commit of R beats and B responses rests on every path from ``rst_noc_n``, through its synchronizers'
asynchronous clear, to every register that the NoC reset clears, staying within one ``clk_noc`` period (800 ps).
STA takes a clear arc through to a flop's output only with ``sta_preset_clear_arcs_enabled`` set, which OpenSTA
leaves off, so the flow timed the port's bound only to the synchronizers' reset pins. The functional constraints
(``constraints/vcq_unit_func.sdc``) now set it. Every tool that reads them therefore times these paths: the flow's
placement, tree, routing and ECO repairs, sign-off's setup check at each of its three corners, where a miss fails
the verdict, and the project's flat timing. A small case in ``sta`` showed the setting taking effect when made in
a file read by ``read_sdc`` (a clear arc into a flop timed with it, not without it).

Enabled for every synchronizer, the arcs also bound the core reset past its synchronizers. A trial top placed at
abf12e5 on the partition's placed views, in a scratch folder and not a run of the record, then missed by
-355.4 ps, from ``rst_core_n`` through ``g_spine[7].u_part_stage/u_sync.stage[1]`` to ``u_part7/rst_n``, whose
setup in the partition's view is 457.3 ps. No register relies on when the core reset's assertion arrives past its
synchronizers: the logic behind ``u_func_reset_sync`` samples no asynchronous assertion, and a partition with its
edge registers and request stage is cleared by any cycle with ``rst_n`` low (specification, Resets). The
constraints therefore disable the clear arcs of the core reset's 18 synchronizer flops (``u_core_reset_sync`` and
each partition stage's ``u_sync``), with their recovery and removal checks kept, and stop with an error if they
find another number of them (573835e).

``reset_assertion`` in the own flat timing now runs at each functional corner, SS, TT and FF, as sign-off times
them; it counts only paths that end at a clocked check or port, requires ``rst_noc_n`` to reach past its
synchronizers to the R and B commit registers and ``rst_core_n`` to reach nothing past its own, and fails where
the constraints leave the clear arcs untimed. On the trial's placed database, timed in ``openroad`` with placement
parasitics at SS and the scratch script that sources the check (not through ``make own-checks``)::

    reset_assertion: pass  clear_arcs: asynchronous clear arcs enabled by the constraints
    reset_assertion: pass  rst_core_n: worst slack 415.8 ps to g_spine[6].u_part_stage/u_sync.stage[0]$_DFF_PN0_/RESETN, 18 endpoints, 0 past the synchronizers
    reset_assertion: FAIL  rst_noc_n: worst slack -83.7 ps to axi_arvalid, 113 endpoints, 106 past the synchronizers

and with the same constraints less the one setting, the bad input that ``make own-checks-fails`` now also runs::

    reset_assertion: FAIL  clear_arcs: asynchronous clear arcs left untimed by the constraints
    reset_assertion: FAIL  rst_noc_n: worst slack 661.1 ps to u_noc_seen_sync.stage[1]$_DFF_PN0_/RESETN, 4 endpoints, 0 past the synchronizers, none at *r_commit*, *b_held$*

The trial's miss on ``axi_arvalid`` is the gating of the AXI valids by the synchronized NoC reset, 523.7 ps
against the 440 ps that the bound leaves after the output's 360 ps budget. The flow, whose constraints leave
``test_mode`` free, already timed that output through the synchronizer's test bypass and repaired it in U18 to
U25; the trial was not repaired past placement. Its placed timing in func at SS (``make unit-timing``) had the
partitions' ``rst_n`` at +23.0 ps and the AXI outputs at -83.7 ps, both from the resets, and the early sign-off
on its synthesized netlist (``signoff run --early``) passed sdc (23 items), constrained (19) and exceptions (3)
with the changed constraints.

U28
---

``make unit-gds`` started at 573835e on P12's final views. Synthesis gave 34,279 top cells with the partition
stages, as for U27. After placement the flow's view had setup at -115.4 ps (``u_merge.in_ready[7]``, TNS
-2,241 ps), the worst NoC path at -64.2 ps (``axi_wdata[150]``), and in the path-delay group, which now holds
the NoC reset through its synchronizers, -47.6 ps at ``axi_arvalid`` and +35.2 ps at ``u_axi_read.stale[13]``.
It was in the clock stages when this record was written, and the session was too short for the top's
flow with its seven ECO passes. U28 is to be routed to
the end, signed off at both levels and run through the own checks, whose ``reset_assertion`` then times the bound
on the routed and extracted layout at the three corners; until then that bound has been timed only on placed
databases without wires, and whether sign-off's own reports show these paths is to be read from U28's sign-off.
