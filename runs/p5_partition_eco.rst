Partition ECO on the routed layout (run P5)
===========================================

P5 takes the routed database of P4 through the flow's ECO stage, which repairs on sign-off's own parasitics and
routes again, and then through fill, GDS, timing views and the sign-off command. The RTL is that of commit
0c1267b (the partition's RTL has not changed since), the ECO stage that of commit c72dd74. It ran in a scratch
folder by the stage commands of ``flow/part.mk``, from the routed database of P4, with 6 threads; ``make``
rebuilds it from the start, since the route scripts have changed since P4.

.. image:: pictures/p5_part_routed.png
   :width: 500

Cause
-----

P4 failed four sign-off checks. Setup missed by 62.0 ps on 60 endpoints, all from ``u_seq/rr_valid_q`` to the
tail SRAMs' write data, and 40 pins broke the slew limit on the same nets. The flow's own extraction read that
path 160 ps better than sign-off did, so repair in the flow never saw it. Hold missed by 0.7 ps at two page
buffer inputs. Three leaf nets of the tree broke the 60 ps clock-pin slew at TT on 37 pins: two leaves of the
gated ``gather_clk`` branch, with 11 and 25 loads spread along the tail SRAM, and the leaf that the SRAMs had been
hung on, whose SRAM pins loaded it to 126 ps (TT).

The ECO of P4 had kept every wire that it did not touch, and its detailed route ended with 735 violations
around pins whose access points the kept wires had taken.

Fix
---

The ECO stage now:

- reads sign-off's SS and FF parasitics of the routed database;
- gives each leaf of the tree whose clock pins exceed 55 ps at SS a second driver of the same cell on the same
  input net, which takes the farther half of the loads, or the SRAMs alone (placed beside the first driver, so
  that the SRAM clock keeps its arrival). Six leaves were split;
- repairs slew, setup with a 20 ps margin and hold with an 8 ps margin (the flat timing margin of the
  closing notes), which resized 63 cells, cloned 3 and added 6 buffers and 39 hold buffers;
- takes up every signal wire (59,963 nets) and routes them all again from their guides.

A first try placed the clone that took two SRAM clock pins at their midpoint, which made the SRAM clock late:
its sign-off read hold at -42.2 ps at FF on ``u_page1`` address inputs and setup at -15.9 ps on a reset path.
The clone for SRAMs now stands beside the first driver, and setup has its 20 ps margin.

Detailed routing took 55 minutes at 6 threads, from 18,532 violations after the first pass to none::

    [INFO DRT-0199]   Number of violations = 18532.
    [INFO DRT-0199]   Number of violations = 2432.
    [INFO DRT-0199]   Number of violations = 1550.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/vcq_part.toml`` on the final database of P5 passes 25 checks, among them drc, lvs,
routing, electrical, clocks, gatesim, equiv, crossings, power and ir. It fails slack by 5.0 ps at SS on two
endpoints, the same path from ``rr_valid_q`` into the west tail SRAM's write data, and leaves rtl open as before.

=================================== ================================= =================================
Check                               P4                                P5
=================================== ================================= =================================
setup at SS                         -62.0 ps, 60 endpoints            -5.0 ps, 2 endpoints
hold at FF                          -0.7 ps, 2 endpoints              +1.6 ps
slew (Liberty limit)                40 pins over at SS                none over
clock-pin slew at TT                86 ps, 37 pins over 60 ps         52.6 ps, none over
port skew at SS                     35.4 ps (limit 44.4)              34.9 ps
IR drop VDD / VSS                   0.65% / 0.69%                     0.65% / 0.69%
power at TT (virus)                 52.2 mW                           52.3 mW
rtl                                 473 registers unproved            473 registers unproved
=================================== ================================= =================================

The abstract written from P5 equals that of P4 line for line, so a top built with the views of P4 takes the
layout of P5 unchanged. The clock insertion of the slow view fell from 337.7 to 329.1 ps.

Next
----

The remaining setup miss is the select of the tail write data, which reaches 256 multiplexers of each SRAM
from one register. It needs the RTL change named in P4 (a select register for each SRAM, loaded from the
next-state terms), not another ECO round.
