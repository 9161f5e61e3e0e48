Partition to routed GDS (run P4)
================================

P4 takes ``vcq_part`` at 4 lanes from synthesis to a routed, filled and streamed layout, then through the
sign-off command. The RTL is that of commit 0c1267b, and the flow that of commit 2729624 (``make part-gds
part-final-views``, 8 to 10 threads). Timing in the flow is setup at SS and hold at FF in one session with
both corners loaded; sign-off times each mode and corner in a session of its own on its own extraction.

.. image:: pictures/p4_part_routed.png
   :width: 600

Clock tree and scan order
-------------------------

The first tree put the SRAM clock pins on a macro tree of their own. They are now disconnected before the tree
is built and hung on the nearest ungated leaf of the register tree afterwards, so the SRAMs are clocked with
the registers that drive them (the tail SRAMs sit 26 and 52 um from their leaf buffers). The tree has a latency
of about 300 ps at SS with BUFx8 and BUFx12 in LVT, and a setup skew of up to 230 ps between the clock gates at
the top of the tree and the flops at the leaves, which is the clock gates' own early branch.

The chains, stitched by location after global placement, crossed clock leaves at almost every link. At FF,
5,366 of the 10,672 scan inputs had less than 10 ps of hold slack before repair, and hold repair took 9,589
buffers (5.3% of the area). After the tree, each chain is walked again with the flops of one leaf kept together,
which leaves 590 scan inputs short and cut the hold buffers to 3,763, most of them now on the SRAM inputs and the
sub-stream inputs, whose registers sit late in the tree.

The flow's constraints left ``scan_en`` timed against the core clock with the functional 40% budget. Its path to
the clock gates' test enable, which sees the gates' early clock, showed as the worst setup path at global route
(-35.6 ps) although no mode has it. The flow now gives ``scan_en`` the whole cycle.

Routing
-------

Global route had no overflow (M2 43%, M3 39%, M4 24% used). Detailed route took 6 iterations and 55 minutes at
10 threads, from 12,507 violations after the first pass to none::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
        Completing 100% with 0 violations.
    Total number of vias = 648941.

The ECO stage (repair on the routed wires, then a detailed route of the nets of new and resized cells) was tried
three times on the routed database:

1. With the flow's own extraction, it saw setup at +99 ps and hold at -32 ps, while sign-off later read -62.0 and
   -0.7 ps on the same layout. Its global route also stopped (GRT-0116), because the session had not set the
   routing layers.
2. With the layers set, its detailed route stopped with ``DRT-1231`` on the scan enable pin of
   ``u_fwht/g_cross[0].u_stage/g_entry[8].entry_values[61]``: the kept wires of the neighbours took every
   access point of a pin whose net had been rerouted.
3. On sign-off's parasitics, with every unchanged cell locked around legalization, it repaired the 25 setup and
   19 hold endpoints in its own timing (+5.6 ps and +5.9 ps) and 7 slew violations, and took up 196 nets around
   the blocked pin. Its detailed route then ended after its 64 iterations with 735 violations::

       [INFO DRT-0195] Start 64th optimization iteration.
           Completing 100% with 735 violations.

The final database is therefore finished from the routed one, without the ECO.

Stage figures
-------------

=================== ============ ============ ============= ======================================
Stage               Setup (ps)   Hold (ps)    Utilization   Note
=================== ============ ============ ============= ======================================
placement           +7.6         not timed    51%           ideal clocks, 53,940 synthesized cells
clock tree          +4.9         +3.9         53%           flow estimate, 3,763 hold buffers
global route        -13.4        -3.0         53%           flow estimate, 504 more hold buffers
sign-off, routed    -62.0        -0.7         53%           SS and FF, extracted
=================== ============ ============ ============= ======================================

Sign-off
--------

``signoff run signoff/vcq_part.toml --record`` on the routed database passes 25 checks, among them drc, lvs,
routing, placement, grid, macros, gatesim, equiv, crossings, structure, coverage, mutants, power, ir, sdc,
constrained and exceptions, and fails four:

- slack: setup -62.0 ps at SS in func, 60 endpoints and -740.6 ps in all, all from ``u_seq/rr_valid_q`` to the
  write data of the tail SRAMs. The register selects the tail write data of both SRAMs and drives 77 loads
  through a chain of buffers across the partition, and a weak AO21 at the end drives the wire to the west SRAM
  at 0.40 ns slew::

      77   64.7347    0.0802    0.1046    0.6686 ^ u_seq/place16749/Y (BUFx10_ASAP7_75t_L)
       1    2.2924    0.0341    0.1956    0.8642 ^ u_seq/_11360_/Y (AND2x2_ASAP7_75t_R)
       1   25.2016    0.3998    0.1780    1.0422 ^ u_seq/_11361_/Y (AO21x1_ASAP7_75t_R)
                      0.0322    0.0015    1.1974 ^ u_tail0/u_ram/wd_in[212] (fakeram7_64x256)

  Hold -0.7 ps at FF, in func and shift, on two page-buffer data inputs.
- electrical: 40 pins over the 320 ps slew limit at SS (32 at TT, 46 at FF), on the same nets.
- clocks: clock-pin slew of 86 ps at TT on 37 of 10,672 register pins, against 60 ps.
- rtl: 473 of 10,658 register next states are not proved equal to the RTL's. 63 RTL registers have no
  partner in the netlist (merged or removed by synthesis), so the cones that read them stay unproved. The final
  netlist passes every bench run (gatesim) and is proved equal to the synthesized netlist (equiv).

An earlier run on the same layout also failed structure (8 unread inputs: the reserved header bits 46:40 and
``test_mode``, now listed with their reason) and could not run power and ir, because the workload was named
``test=virus`` instead of the run's full name ``test=virus,seed=1``.

Power and IR drop
-----------------

The virus run (full-rate prefill, alternating full-scale values) gives 52.2 mW at TT, of which 23.8 mW is the
four SRAMs at the specification's estimate of 3.5 and 2.0 mW each and 7.3 mW the clock tree. Fed at the 945
M6-to-M7 via sites under the top's straps, the static drop is 4.55 mV (0.65%) on VDD and 4.84 mV (0.69%) on VSS,
against the level's share of 1.2%, both worst at the clock buffer ``clkbuf_4_5__f_u_seq/gather_clk`` at
(153.5, 99.1) um, beside the east tail SRAM. These maps are the baseline before any hot-spot work.

.. image:: pictures/p4_part_ir_vdd.png
   :width: 400

.. image:: pictures/p4_part_ir_vss.png
   :width: 400

The pictures are drawn by scripts/ir_picture.py from sign-off's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``,
in ten steps from no drop (blue) to the worst pin (red).

Next
----

Duplicate ``rr_valid_q`` beside each tail SRAM in the RTL, which removes the buffered fan-out from the setup
path, and give the clock tree leaf nets a smaller cluster so that every clock pin is under 60 ps at TT.
