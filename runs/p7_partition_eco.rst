Partition ECO for port skew and slew (run P7)
=============================================

P7 runs the ECO stage of commit 2c45abe on P6's routed database and its sign-off parasitics, then the finish,
the timing views, the GDS stream and the sign-off command, all by the recipes of ``flow/part.mk`` in a scratch
folder at 6 threads, since ``make`` would have rebuilt the partition from synthesis (see run P6). The RTL is that
of P6, commit 94dcd42. The ECO's detailed route took 53 minutes; sign-off took 18 minutes at 6 jobs.

.. image:: pictures/p7_part_routed.png
   :width: 500

Cause and fix
-------------

P6 missed on one port register clocked 47.8 ps before the mean at SS and on one pin at 339.7 ps of slew. The ECO
stage now finds, before any change, the registers on paths from and to the data ports (``rx``, ``rq``, ``rr``
and ``bist``), and gives each one more than 35 ps early at SS a BUFx2 in front of its clock pin::

    eco: u_rx/in_hdr[58]$_DFF_P_ clocked 36.3 ps before the mean, one BUFx2_ASAP7_75t_R in front of its clock pin
    eco: u_seq/acc_b_values[26]$_DFF_P_ clocked 46.6 ps before the mean, one BUFx2_ASAP7_75t_R in front of its clock pin

Found after the leaf split in the same session, the registers had not been found after fifteen minutes, and
``insert_buffer`` crashed in ``dbBlock::makeNewInstName`` when it was left to name the buffer; both are avoided in
the script. ``repair_design`` now keeps a 10% slew margin; it buffered 8 nets, but not the one that missed.

Results
-------

::

    PASS  clocks ... port_skew/func/SS/clk_core | 0.029844 ns (at most 0.044444); 0 of 2057 port registers over
    slack setup/func/SS 0.011197 ns (at least 0), u_seq/rr_write[1]$_SDFF_PN0_/QN to u_tail1/u_ram/wd_in[179]
    slack hold/func/FF 0.002345 ns (at least 0), u_seq/acc_b_values[209]$_DFF_P_/QN to u_tail1/u_ram/wd_in[209]
    fail slew/func/SS: 1 pins over; worst u_tail0/u_collar/_0501_/A2 0.3349 ns (at most 0.32)
    SIGNOFF FAIL vcq_part (not signed off): 28 passed; failed: clocks; open: electrical

``clocks`` failed only because signoff/pending still listed it; nothing fails under that row, which is now
removed. ``record`` passed against P6's figures; runs/signoff.csv now holds P7's.

=============================== ================================ ================================
Figure                          P6                               P7
=============================== ================================ ================================
setup at SS                     +4.1 ps                          +11.2 ps
hold at FF                      +2.1 ps                          +2.3 ps
clk_core port skew at SS        47.8 ps, 1 of 2,057 over         29.8 ps, none over
slew over 320 ps                1 pin, 339.7 ps at SS            the same pin, 334.9 ps at SS
clock-pin slew at TT            40.4 ps                          40.2 ps
static IR drop, VDD / VSS       0.72% / 0.65%                    0.72% / 0.65%
power at TT, virus              51.9 mW                          51.9 mW
=============================== ================================ ================================

Open: the one slew pin, bit 185 of the west tail SRAM's write data at the BIST collar, whose last buffer drives
its single load over a long wire. The ECO's slew repair did not take that net; a buffer on that wire, placed by
the script, is the next fix. The IR maps of P6 stand for P7, whose worst drops differ from P6's by 0.02 mV.
