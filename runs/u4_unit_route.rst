Top level toward routing (run U4)
=================================

U4 takes ``vcq_unit`` from synthesis through scan stitching, the clock tree and global routing, with the RTL of
commit 0c1267b and the flow of commit 3d770cd (``make unit-route``, 6 threads). It did not reach detailed
routing in this pass, so the top has no GDS and no sign-off run yet.

The partition views of U4 are not the routed partition's. They were written, one corner a session, from the
partition of P4 after its clock tree and global route, into a scratch folder named by ``UNIT_VIEWS``, so that
the top could start while the partition was still being routed. Their pins equal those of the routed
partition's abstract, their obstructions differ by under 1 um at the core edge, and their clock insertion is
352 ps at SS against the routed partition's 338 ps. ``make`` builds the top with the routed partition's views
(``build/vcq_part/final_views``), so a rebuild will differ from U4 by these views.

Results
-------

================================ =====================================================================
Step                             Result
================================ =====================================================================
synthesis                        29,427 cells of the top's own (limit 30,000)
floorplan                        1,490.9 x 199.3 um die, eight partitions in a row above the spine
placement (flow constraints)     WNS -276.1 ps, TNS -35.0 ns with ideal clocks, at a density of 0.30
scan                             chains 32 and 33 on clk_core (5,626 and 5,627 flops), 34 on clk_noc
                                 (1,861), 35 on jtag_tck (100); none ends on a synchronizer's first stage
clock tree                       setup WNS -633.6 ps and TNS -362.6 ns, hold -5.1 ps (flow estimate);
                                 18,475 hold buffers
global route                     10 rounds of congestion repair at each of its three passes, with the
                                 overflow left to detailed routing; not finished when the pass ended
================================ =====================================================================

Cause
-----

The clock tree reaches the sub-stream edge registers under each partition about 1.1 ns after the clock port,
and the partitions' clock pins about 0.48 ns after it, so with the partitions' own insertion of about 0.34 ns
the edge registers are clocked some 270 ps after the registers they feed inside the partitions. The cts report
of the first attempt shows the spread::

    1094.32 source latency g_spine[4].u_edge.rx_hdr[11]$_DFF_P_/CLK ^
    -482.87 target latency u_part4/clk ^

Every sub-stream input has a minimum input delay of 0 from the mean clock arrival, so each late edge register
takes a chain of hold buffers at FF, and the 18,475 buffers that result crowd the spine's middle, where the merge
and the crossing FIFOs already sit. A first attempt at a density of 0.60 overflowed global routing 20,733 times
on M2 and M4 between x = 600 and 800 um; the density was lowered to 0.30 and the hold margin from 10 ps to 0,
which did not reduce the hold buffers, since they come from the clock skew and not from the margin.

Next
----

The edge registers of each partition need clock leaves of their own, balanced to the partition's clock pin, in
place of the general tree (a trunk along the spine with a tap under each partition). With the edge registers
near the mean arrival, the sub-stream hold repair should fall to a few buffers an input, and the spine can then
be routed.
