BIST over JTAG on the final netlists
====================================

The JTAG March C- BIST was run on the final netlist of the top of run U6 (RTL 9de443d) with the final netlist of
the partition of run P6 (RTL 94dcd42) in all eight places, over all 32 SRAMs, by ``make bist``, with the
bench committed with this record. The partition's ports have not changed since U6 was built. The simulation is Verilator
5.046, two-state and zero-delay, with the cells' functions from the typical Liberty and the project's SRAM
models, in functional mode (``test_mode`` and ``scan_en`` at 0, ``clk_test`` held low), with ``clk_core`` at
888.9 ps, ``clk_noc`` at 800 ps and TCK at 20 ns. It checks function only.

JTAG sequence
-------------

1. ``jtag_trst_n`` low for 30 ns with TCK stopped, both functional resets low for 20 ``clk_core`` cycles with both
   clocks running, ``rst_noc_n`` released two cycles before ``rst_core_n``.
2. TMS at 1 for five TCK cycles (Test-Logic-Reset), then 0 (Run-Test/Idle).
3. IR scan ``1000`` (BIST_CTRL), with the captured ``0001`` checked.
4. Two 3-bit DR scans, start at 0 and then at 1; the second Update-DR starts the run, and the value read back is
   checked.
5. IR scan ``1001`` (BIST_STATUS), then 2-bit DR scans two idle cycles apart until done; busy must be seen first.
6. One 34-bit DR scan for the 32 fail flags in bits 33:2.

Runs
----

=============== =========== ======================= ========
Run             Background  Fail flags expected     Result
=============== =========== ======================= ========
clean           solid       00000000                pass
checkerboard    checker     00000000                pass
faults          solid       80208401                pass
=============== =========== ======================= ========

The faults run plants five faults in different partitions:

====== ================== ===============================================================
SRAM   Partition, SRAM    Fault
====== ================== ===============================================================
0      0, tail 0          stuck-at-0, word 5, bit 200
10     2, page 1          stuck-at-1, word 255, bit 63
15     3, tail 1          coupling: bit 0 of word 50 rising forces bit 255 of word 9 to 0
21     5, page 0          coupling: bit 7 of word 40 rising forces bit 7 of word 12 to 1
31     7, tail 1          coupling: bit 100 of word 3 falling forces bit 31 of word 60 to 0
====== ================== ===============================================================

::

    bist: BIST_STATUS 200821006 after 32 polls, busy 0 done 1
    bist: SRAM 0 (partition 0, tail 0) fail flag set
    bist: SRAM 10 (partition 2, page 1) fail flag set
    bist: SRAM 15 (partition 3, tail 1) fail flag set
    bist: SRAM 21 (partition 5, page 0) fail flag set
    bist: SRAM 31 (partition 7, tail 1) fail flag set
    bist: fail flags 80208401, expected 80208401
    bist: PASS

``make bist-fails`` runs the same faults but expects partition 3's fault in tail 0, and the bench rejects it::

    bist: ERROR fail flags 80208401 differ from the expected 80201401 in SRAMs 00009000
    bist: FAIL, 1 errors

Cycles
------

The first SRAM access comes 38 ``clk_core`` cycles after the Update-DR that starts the run and the last 6,437, so
the run takes 6,400 cycles with one access a cycle: 640 to each tail SRAM and 2,560 to each page buffer of every
partition, 10 a word. ``done`` was read 6,681 cycles (297 TCK cycles, 32 polls) after the start. The whole
simulation is 8,349 ``clk_core`` and 367 TCK cycles. No AXI request was seen during the run.

The Verilator build took 5 min 48 s and 6.5 GB; each run takes about 7 s.

Not checked: timing (no delays are simulated), and faults whose aggressor and victim share a word. The fault
names in tests/bist/bist.mk follow Verilator's naming inside a hierarchical block, and the access counters read
nets of the top's netlist by name, so a netlist that renames them stops the build.
