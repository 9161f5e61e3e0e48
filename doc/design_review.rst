Mombasa-VCQ design review
=========================

Each row is a fault found in the plan, with the case that fails, the fix now in the specification and the run
that covers it. Rows R1 to R10 (serious) and M1 to M14 (minor) come from the review of the plan before design
work. Rows L1 to L5 come from the review of the later changes to the architecture, rows K1 to K12 from the
review of the top's clock distribution (specification, Clock distribution of the top) before it was built, and
rows K13 to K24 from the review of its second version (mid-edge region, test-clock chains, trunk rule and latency
budget) before that was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At full rate the partitions give 4.1 words per core cycle, but a merge that packs one granted queue at a
       time takes one word a cycle. The unit then runs at about 8.25 cycles per vector instead of 2.
     - serious
     - One beat assembler per partition request port, with complete beats arbitrated onto AXI. The top estimate
       rose to about 24,000 cells, and the first synthesis gave 36,661 (run U1).
     - ``vcq_unit_tb +test=virus`` (``FIGURE cycles_per_vector`` at most 4 at 4 lanes), ``vcq_unit_tb
       +test=mixed`` with back-pressure, sign-off ``goals``
   * - R2
     - A prefill stream of one head needs 136 page-buffer accesses per 128 cycles and keeps the tail SRAM busy in
       all cycles with no time for the scale. The partition runs at 17 cycles per vector or corrupts the tail.
     - serious
     - Heads alternate at full rate. One head alone runs at half rate, paced by credits.
     - ``vcq_part_tb +test=single_head``, bit-exact, rate printed, ``vcq_part_tb +test=virus``
       (``FIGURE cycles_per_vector`` at most 32 at 4 lanes)
   * - R3
     - Quantizing a whole group at its end starts the group of head 1 at cycle 368, while the next token 0 of
       head 1 overwrites tail words 0 to 7 at cycles 272 to 288.
     - serious
     - The quantizer works token by token, reading old token j just before new token j is written, and reads
       leftover tokens in idle slots. Statistics are final within ``SLOTS`` cycles of the last slot of the group
       (32 at 4 lanes).
     - ``vcq_part_tb +test=prefill``, pipeline model in ``make model``
   * - R4
     - March C- overwrites page-buffer words while the queue pointers still show 40 pending words. The merge
       issues them as headers and writes pattern data to arbitrary HBM addresses.
     - serious
     - BIST holds the functional core logic of the partitions and the merge in reset for the whole run. A run
       erases open groups and queued requests.
     - ``vcq_unit_tb +test=bist_traffic``
   * - R5
     - A NoC reset alone replays W beats and loses B responses, and the write fence never opens. A core reset
       alone abandons an accepted AW and lets stale R data land in a tail SRAM in use.
     - serious
     - Crossing FIFOs and fence counters are reset from either side through synchronizers. Responses of
       transactions issued before a core reset are dropped. Ready outputs are gated by the synchronized reset.
     - ``vcq_unit_tb +test=reset_core``, ``+test=reset_noc``, ``+test=reset_sweep`` with late synchronizers,
       the FIFO and link test of ``make unit-tests``, message model in ``make model``
   * - R6
     - With credits returned one per freed slot and no starting state, a core reset while the engine holds no
       credits leaves the stream dead. Resets released one cycle apart drop a beat and misframe later vectors.
     - serious
     - The engine starts each reset with zero credits, and the receiver returns its whole depth after its reset
       is released.
     - credit assertions in all runs of both benches, ``vcq_part_tb +test=reset``, ``vcq_unit_tb
       +test=startup``, message model
   * - R7
     - A decode token at position 7 of another sequence, arriving while the quantizer reads back a prefill
       group, writes addresses 56 to 63 before they are read. Its fetch return can overwrite the rest.
     - serious
     - A tail write waits until the read-back has passed its address. A decode fetch is queued only after the
       read-back ends. A head changes sequence or mode only after ``last``.
     - ``vcq_part_tb +test=switch``, pipeline model
   * - R8
     - A configuration word queued on head 0 as it leaves the receiver lands between a header and its code
       words, and it overtakes the requests of head 1 or a decode step waiting on its fence. Codes of the old
       batch then land at the new address offset.
     - serious
     - The configuration word is a barrier in both head queues at a request boundary, behind any accepted decode
       step, and is sent once at the front of both. It does not wait for an open prefill group.
     - ``vcq_part_tb +test=config``, ``vcq_unit_tb +test=config``, message model (deadlock freedom)
   * - R9
     - Beats of full scale followed by their negation cancel in the stride-8 stage. The rotation outputs are 75
       to 94% zero, and the adder hot spot never shows in the IR map.
     - serious
     - Full-scale values alternate in sign each beat in each lane, with pseudo-random magnitudes. The run
       reports the toggle rate at the adder outputs.
     - ``vcq_part_tb +test=virus`` and ``vcq_unit_tb +test=virus``, toggle rate kept with the IR map in the run
       record
   * - R10
     - The insertion delay of the launch clock from the clock port was counted into the 310.9 ps inside budget
       of ``ss<p>_credit``.
     - serious
     - None. Port budgets count from the mean clock arrival at the registers of the level, and insertion delay
       is not part of them. The credit flops must lie within 5% of the period or 30 ps of that mean.
     - sign-off ``sdc`` and ``clocks`` at ``vcq_unit``, flat timing script
   * - M1
     - Equal minimum and maximum, which the virus produces, give a reciprocal of 1/0.
     - minor
     - A zero scale gives a reciprocal of 0 and codes of 0.
     - ``vcq_part_tb +test=arithmetic``
   * - M2
     - The rotation grows by 7 bits, which a 16-bit tail word cannot hold.
     - minor
     - The output is scaled by 2^-4, rounded and saturated to 16 bits, in the RTL and the model.
     - ``vcq_part_tb +test=arithmetic``
   * - M3
     - Rotation delay lines that advance only on input leave the last decode vector stuck.
     - minor
     - Stages advance on idle cycles with valid bits.
     - ``vcq_part_tb +test=decode``, ending in an idle stream
   * - M4
     - A partial last beat waiting for a merge time-out delays the write fence.
     - minor
     - Each request is one burst whose last beat carries strobes, and there is no time-out.
     - ``vcq_part_tb +test=decode`` (fetch latency), ``vcq_unit_tb +test=mixed``
   * - M5
     - Ports could complete a handshake in the cycle a reset asserts, and the TAP could not be reset with TCK
       stopped.
     - minor
     - Ready outputs are gated by the synchronized reset. The TAP uses asynchronously reset flops.
     - ``vcq_unit_tb +test=reset_core`` and ``+test=reset_noc`` with an assertion on each ready port,
       ``vcq_unit_tb +test=reset_jtag``
   * - M6
     - Leaving scan shift with scan data in the FIFO pointers could issue a random AXI write.
     - minor
     - In test mode the reset of each domain comes from its pin, and its synchronizer is held in reset.
     - scan shift simulation, followed by a functional reset and a clean first transfer
   * - M7
     - The platform's 256x64 model ORs writes, and the 64x256 has no model.
     - minor
     - The project has behavioural models of both SRAMs.
     - ``vcq_part_tb +test=page_wrap``
   * - M8
     - A sequence that ends with 7 open tokens costs about 400 stall cycles if the tail copy and the quantizer
       read separately.
     - minor
     - One read pass feeds both, and the cost is given in the specification (Performance).
     - ``vcq_part_tb +test=end_of_sequence``, stall printed
   * - M9
     - A 4 KiB slot per 16 tokens stored the tail with each page, and the 4-bit cache saved no HBM.
     - minor
     - Code pages of 1 KiB, a separate scale array and separate tail slots.
     - HBM image checks of the bit-exact runs, ``vcq_part_tb +test=prefill``, ``vcq_unit_tb +test=mixed``
   * - M10
     - SRAMs busy in every cycle cannot follow from the function, which accesses them in about half the cycles.
     - minor
     - The virus accesses them as often as the function allows. Liberty and ``power.macro_mw`` carry at least
       the estimated SRAM power.
     - sign-off ``power``, per-instance SRAM figures in the run record
   * - M11
     - Gray pointers were bounded by one destination period (888.9 ps) while launched every 800 ps.
     - minor
     - The shorter period bounds both directions.
     - sign-off ``constrained`` and ``exceptions`` at ``vcq_unit``
   * - M12
     - A synthesis result below the estimate would make the core narrower than the SRAM row.
     - minor
     - The width is at least 142 um plus halos, and the height follows from the area.
     - floorplan check in CI
   * - M13
     - The drop along the M6 straps of the partition between the M7 feeds of the top was counted at neither
       level.
     - minor
     - M7 straps at most 10 um apart for each net, and the sources of the partition at those via sites.
     - sign-off ``ir`` at ``vcq_part``
   * - M14
     - AXI error responses opened the fence as successes, and a failed fetch requantized garbage.
     - minor
     - Errors are counted and read over JTAG, and a failed fetch writes nothing.
     - ``vcq_unit_tb +test=axi_error``, ``vcq_part_tb +test=fetch_error``
   * - L1
     - Multi-beat write bursts from eight assemblers either interleave W data, which AXI4 forbids, or go out one
       whole burst at a time, which holds the unit to about a third of its rate.
     - serious
     - Every write request is one single-beat burst, and AW and W travel in one FIFO entry.
     - ``vcq_unit_tb +test=virus`` with the AXI assertions (``AWLEN`` = 0, no interleaved W),
       ``FIGURE cycles_per_vector`` at most 4 at 4 lanes
   * - L2
     - An engine that leaves reset after the unit misses the start-up credits, which arrive while it is still in
       reset. The stream then runs below full rate or hangs.
     - serious
     - The start-up rule of the interface manual (Credits), asserted by the engine models of both benches.
     - ``vcq_unit_tb +test=startup``, start-up assertion in all runs
   * - L3
     - A BIST run resets the partitions, whose receivers return a fresh set of credits to an engine that still
       holds its own, and the engine holds 16.
     - serious
     - BIST runs only with the engine in reset, and the functional logic stays in reset after the run until the
       next ``rst_core_n`` pulse.
     - ``vcq_unit_tb +test=bist_traffic``, credit count 8 afterwards
   * - L4
     - A NoC reset alone loses the AR of a decode fetch, which then waits for its read return forever, and cuts
       a write request that is half across the FIFO.
     - serious
     - Outstanding-fetch flags on the core side end each such fetch in error. Requests are assembled on the core
       side, and every write is a single beat. The write and fetch FIFOs keep what the NoC side had not taken
       through a round for a NoC reset alone, and the fences and outstanding fetches are loaded from them.
     - ``vcq_unit_tb +test=reset_noc``, ``+test=reset_stop`` with the stop reaching the merge and the read
       return at different edges, and ``+test=reset_assembly`` with the reset across the assembly and grant of a
       write
   * - L5
     - A core reset clears the write pointer of an empty crossing FIFO while the NoC side holds a non-zero read
       pointer. The NoC side sees the FIFO as not empty and issues a stale write.
     - serious
     - A reset freezes the FIFO pointers and clears them only after the other side acknowledges, within the
       minimum reset length.
     - ``vcq_unit_tb +test=reset_core``, ``+test=reset_sweep``, message model
   * - K1
     - The plan had hold buffers at the sub-stream inputs only on edge registers clocked early. With a minimum
       input delay of 0 from the mean arrival, it is the late-clocked capture registers that miss hold, while
       early ones take setup budget.
     - serious
     - Text corrected: late edge registers take hold buffers and early ones take from the 310.9 ps setup budget.
     - hold at FF in ``func`` on the 1,536 sub-stream inputs, sign-off ``slack``; hold buffer count in the run
       record
   * - K2
     - The balance reads only ungated registers. If port registers were gated, they would sit 60 ps late, outside
       the 44.4 ps port skew limit.
     - serious
     - The top's port registers are the edge registers, which have no clock gate. The plan says so.
     - sign-off ``clocks`` (port skew at SS, TT and FF)
   * - K3
     - The skew budgets of taps, region trees and partitions added to 55 ps, over the 44.4 ps limit.
     - serious
     - The balance absorbs the tap spread, so the budget is half a stage (8.5 ps) at the region means plus 30 ps
       in a region tree.
     - sign-off ``clocks``, own port clocks script
   * - K4
     - The partitions' insertion was the midpoint of the view's fastest and slowest tree paths (273.7 ps at SS),
       not the mean arrival at their registers, from which their port budgets count.
     - minor
     - The views now carry the mean latency of the partition's registers at each corner (257.0 ps at SS for the
       views of run P5), written in the session that writes each view, and the balance reads it.
     - own port clocks script on the flat netlists
   * - K5
     - Alignment at FF was taken from the ratio of another tree. The chains are cell delay and the partition's
       insertion includes wire.
     - minor
     - Measured at FF in the clock tree stage's report and by sign-off at each corner.
     - ``cts_fast_clocks.rpt``, sign-off ``clocks`` at FF
   * - K6
     - The balance target could ratchet if rerun, and chain length had no bound.
     - minor
     - The balance runs once, at the clock tree stage, and a chain over 40 stages stops the flow. The routed
       layout is measured, not balanced again.
     - clock tree stage log (``balance:`` lines)
   * - K7
     - The slew limit was stated for every corner but budgeted at TT. Slews at SS are higher.
     - minor
     - Sign-off judges clock pin slew at TT (60 ps). The budget is 45 ps at TT, and the SS figure is reported.
     - sign-off ``clocks`` (slew)
   * - K8
     - Paths between the two halves of the die, inside the merge at the centre, share the trunk only down to the
       centre node, and the derates act on the rest.
     - minor
     - Measured as hold at FF and SS in both modes, and as the hold buffer count.
     - sign-off ``slack``, run record
   * - K9
     - A cloned gate's enable fans out to copies in several regions, and the copies' places were not given.
     - minor
     - Each copy is placed at the centroid of its registers before legalization. Setup into gate enables is read
       at SS.
     - sign-off ``slack`` (setup at SS)
   * - K10
     - In ``shift`` the paths between domains, asynchronous in ``func``, are timed on ``clk_test`` through
       different muxes that share nothing below them.
     - minor
     - The NoC and TCK trees are brought to the core mean at SS. Their remaining hold misses are read in ``shift``
       at FF and SS.
     - sign-off ``slack`` in ``shift``
   * - K11
     - The TAP's falling-edge registers could be counted half a period late in a mean arrival.
     - minor
     - Arrivals are counted as insertion delay for either edge, as sign-off does.
     - sign-off ``clocks`` in ``shift``
   * - K12
     - The trunk and its chains sit in the spine where straps are added for IR drop, and a drop slows chains and
       partition trees by different amounts.
     - minor
     - The balance and skew are measured again after any grid change.
     - sign-off ``clocks`` after the IR work
   * - K13
     - Clock-pin slew budgets are given at TT, while the 320 ps slew limit holds at every corner.
     - minor
     - None in the plan. Sign-off judges clock-pin slew at TT against 60 ps and slew on every pin against 320 ps at
       each corner, and leaves are split at 60 ps at SS.
     - sign-off ``clocks`` and ``electrical`` at SS, TT and FF, both modes
   * - K14
     - The balance runs at the clock stage on M5 estimates, while the routed trunk carries a non-default rule on M4
       to M7. A trunk faster or slower after routing moves the eight regions and partitions against the mid-edge
       region, which hangs from the centre.
     - serious
     - Shown by U8: hung from the centre, the mid-edge region was balanced at SS by chains of cell delay against
       the regions' trunk wires, and at FF, with the derates, a mid-edge register came 134 ps (placement
       parasitics) and 196 ps (global-route parasitics) ahead of an edge register. The mid-edge groups now hang
       from their nearest taps (U8b). The routed trunk is still to be read against the target on extracted
       parasitics.
     - U8 and U8b at global routing; the next routed top's sign-off
   * - K15
     - The budget table's levels summed to 851.5 to 861.1 ps against a target of 829.4 ps, and gave no row for the
       mid-edge region, the NoC and TCK roots or FF.
     - minor
     - The table's last row is now the sum measured after the clock stage, with the balance's target beside it. The
       other roots are measured on the next run.
     - per-level arrivals of the next top run at SS and FF
   * - K16
     - Paths between the mid-edge region and the regions under the partitions share only the run to the centre,
       about 130 ps, with about 745 ps unshared on each side (about 75 ps of setup at SS, 56 ps of hold at FF).
     - serious
     - Accepted for the paths that cross the centre, which shared as little before. The merge's own paths, which
       failed in U7, now share their root. Setup at SS and hold at FF and SS are read on every path between roots.
     - sign-off ``slack`` in ``func``, setup at SS and hold at FF and SS
   * - K17
     - Scan chains ordered by location hop between the mid-edge roots and the region roots, and a hop from Q to SI
       needs about 56 ps of hold at FF.
     - minor
     - The flow leaves ``scan_en`` free, so that shift hold is repaired with the rest. The hops are counted on the
       next run.
     - sign-off ``slack`` in ``shift`` at FF and SS, scan shift simulation
   * - K18
     - The mid-edge list named a request FIFO, and it was not clear whether membership went by instance or by
       location.
     - minor
     - Membership goes by instance name: the merge, the core sides of the write, response, fetch and read FIFOs,
       read return, configuration, link reset and BIST controller, and every copy of their clock gates.
     - the clock stage's log (sinks on the middle roots)
   * - K19
     - The text said gated registers come up to 60 ps after the others, and also that each gate's registers are
       brought to the target.
     - minor
     - Corrected: a chain in front of each gate brings its registers to the target (U7: -14.4 to +22.8 ps).
     - the balance's log
   * - K20
     - Sub-stream inputs are timed from the mean arrival, so the late derate on the capture clock is not removed by
       the common path and an edge register at the mean needs hold buffers.
     - minor
     - Known from U7. The trunk's lower latency reduces the derated part, and hold is repaired at FF sized to the
       need.
     - sign-off hold on ``ss<p>_*`` inputs at FF and SS, hold-buffer count
   * - K21
     - In ``shift`` the domains share only the ``clk_test`` net, about 875 ps unshared on each side, and repair may
       buffer synchronizer inputs that are never captured in a shift cycle.
     - minor
     - Read on U9: 2,615 of the 2,649 hold misses in ``shift`` were D inputs of scan flops, whose SE the case
       analysis holds at 1; the shift constraints declare those D pins false (specification, Test), and the scan
       paths keep their checks.
     - sign-off ``slack`` in ``shift`` at SS and FF (U9b)
   * - K22
     - The test-clock chains are cell delay and are balanced at SS only, so they may drift against the trunk at FF
       inside the 250 ps shift port window.
     - minor
     - None. The window is five times the SS offset.
     - sign-off ``clocks`` in ``shift`` at FF and SS
   * - K23
     - The AXI and JTAG port budgets move with their domain's lower latency in ``func``.
     - minor
     - None needed. The constraints count each domain's budgets from its own mean arrival in each mode and corner.
     - sign-off port budgets on ``axi_*`` at SS and FF
   * - K24
     - The trunk's rule blocks about three tracks a wire where the east first split crosses crowded channels.
     - minor
     - Read on global routing.
     - global-route overflow and DRC on the trunk nets (U8)
