Partition from the changed RTL to sign-off (run P6)
===================================================

P6 is the first partition built in one ``make`` pass from synthesis through the ECO stage to the final
views and GDS: ``make part-final-views part-gds NUM_CORES=6`` in ``build/vcq_part``, 129.5 minutes, of which
detailed routing took 53 minutes and the ECO's second detailed route 53 minutes. The RTL is that of commit
94dcd42 (the tail SRAM write select register of f31796e and the register clean-up of 94dcd42); the partition's
flow files are those of commit 376b2ce. The only later change to the partition's inputs is the
simulation-only model in ``vcq_sync`` of 42bca0c, which synthesis never reads but which changes the synthesis
digest, so ``make`` will build the partition again. ``signoff run`` took 26 minutes at 4 jobs.

.. image:: pictures/p6_part_routed.png
   :width: 500

The picture is drawn by ``scripts/layout_picture.py`` from the final DEF: the four SRAMs along the north edge,
the sequencer (navy) on the west, the statistics (olive) in the middle, the rotation (purple) on the south-east
and the receiver (grey) on the south-west, where the ports are.

Changes since P5
----------------

- The select between the write sources of each tail SRAM is a register of its own, loaded from the read-return
  port's valid and head (f31796e). P5's worst path, ``u_seq/rr_valid_q`` through its fan-out into the write
  data of ``u_tail0``, is gone.
- Register arrays are mapped to flip-flops before synthesis, and the RTL lost the registers that synthesis had
  found duplicate or constant (94dcd42). Every register keeps its RTL name.

Results
-------

::

    rtl pass registers | 10591 of 10591 registers' next states proved equal to the RTL
    slack pass setup/func/SS | 0.004129 ns (at least 0), u_seq/rr_write[1]$_SDFF_PN0_/QN to u_tail1/u_ram/wd_in[179]
    slack pass hold/func/FF | 0.002086 ns (at least 0), u_seq/gather[46]$_DFF_P_/QN to u_tail0/u_ram/wd_in[46]
    fail slew/func/SS: 1 pins over; worst u_tail0/u_collar/_0501_/A2 0.3397 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.047826 ns (at most 0.044444), u_seq/acc_b_values[26]$_DFF_P_/CLK at 0.2401,
         mean 0.2879; 1 of 2057 port registers over
    SIGNOFF FAIL vcq_part (not signed off): 25 passed; failed: rtl, slack, clocks, electrical, record

``rtl`` and ``slack`` failed only because signoff/pending still listed them: nothing fails under those rows,
which are now removed. ``record`` failed on the wire length (454,398 um against P5's 464,830 um); runs/signoff.csv
now holds P6's figures.

=============================== ================================ ================================
Figure                          P5                               P6
=============================== ================================ ================================
setup at SS                     -5.0 ps on 2 endpoints           +4.1 ps
hold at FF                      +1.6 ps                          +2.1 ps
rtl check                       473 of 10,658 registers and      all 10,591 registers and 680
                                84 of 680 SRAM inputs unproved   SRAM inputs proved
slew over 320 ps                none                             1 pin, 339.7 ps at SS
clk_core port skew at SS        within 44.4 ps                   47.8 ps on 1 of 2,057 registers
clock-pin slew at TT            52.6 ps                          40.4 ps
static IR drop, VDD / VSS       0.65% / 0.69%                    0.72% / 0.65%
power at TT, virus              52.3 mW                          51.9 mW
synthesized cells               53,936                           54,330
die                             25,841 um2                       25,849 um2 (goal: at most 26,400)
router violations               0                                0
=============================== ================================ ================================

.. image:: pictures/p6_part_ir_vdd.png
   :width: 400

.. image:: pictures/p6_part_ir_vss.png
   :width: 400

The IR maps (VDD above, VSS below) show the drop at each cell's supply pin in ten steps up to the worst pin,
5.04 mV on VDD at the gather clock gate of the sequencer and 4.52 mV on VSS in the quantizer. The hot spot on VDD
lies at the east side of ``u_tail1``, as in P4.

Open
----

- One pin breaks the slew limit: bit 185 of the west tail SRAM's write data reaches the BIST collar's AO21 over a
  long wire from its last buffer (a BUFx6f with one load), 339.7 ps at SS, 325.8 ps at TT and 318.7 ps at FF.
  The ECO's repair left it as it was.
- One port register, ``u_seq/acc_b_values[26]``, is clocked 47.8 ps before the mean at SS (36.2 ps at TT, 29.4 ps
  at FF), against 44.4 ps.

Both are for the ECO stage: a buffer on the long wire, and a later leaf for the early register.
