# clock tree: the partitions stay on a macro tree of their own, balanced to the insertion delay of their views
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# each partition's clock pin gets a chain of these after the tree, about 15 to 20 ps a stage at ss
set balance_cell BUFx4_ASAP7_75t_R
set balance_step 20
set balance_max_stages 40
# The top is timed flat with its own paths, so its hold is repaired to the constraints' uncertainty alone; a
# margin of 10 ps took 14,947 hold buffers, which crowded the spine.
set hold_margin 0

# The stream and axi capture flops and the spine's partition interfaces need about 3,500 endpoints of hold
# repair at ff, more than the default cap of 20% of the cells allows.
set hold_buffer_percent 40

# the scan reorder after the tree keeps each chain's last flop, which the stitch chose
set scan_keep_last 1

# routing
set routing_adjustment 0.25

# Detailed routing stops after 20 iterations, so that a spot it cannot clear shows as markers in the report
# instead of holding the run for hours.
set route_iterations 20

# fill without decaps, which the deck's spacing to routed wires can break
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
