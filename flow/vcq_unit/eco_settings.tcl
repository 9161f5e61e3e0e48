# hold on the routed top is repaired to the constraints' uncertainty alone, as before routing
set eco_hold_margin 0

# the clock roots are balanced again on the routed wires, each by whole stages of its chain
set eco_clock_balance 1
set eco_clock_balance_script unit_eco_balance.tcl
set eco_balance_max_stages 8
# and each early leaf of the core domain by at most this many stages (unit_eco_balance.tcl)
set eco_leaf_max_stages 3

# leaf nets over this slew at ss get a second driver, as at the clock stage
set eco_clock_slew 60
# and a leaf that is a clock gate's only load takes a copy of the gate (clock_leaf_split.tcl)
set clock_leaf_gate_copy 1

# setup is repaired to the constraints' uncertainty alone; the top keeps the wires that the repair leaves alone
set eco_setup_margin 0

# slew is repaired to this share below the limit, in percent (U8: 22 pins over 320 ps at ss, worst 403 ps)
set eco_slew_margin 10
set eco_slew_limit 320

# A clock gate whose gated net is over eco_gate_slew at ss can take the stronger gate eco_gate_cell. It is left
# off: done in the second pass of run U9c, after that pass's leaf splits, it moved 58 gates' registers earlier
# and hold at SS went from -111.0 to -194.7 ps, since the pass timed the new nets without parasitics.
set eco_gate_cell ICGx5_ASAP7_75t_R
