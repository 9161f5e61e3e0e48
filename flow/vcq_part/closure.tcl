# clock tree: the srams on the register tree, hold repaired with a margin for flat timing at the top
set sram_clock_pin clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10

# routing
set routing_adjustment 0.25
set route_iterations 64

# fill without decaps, which the deck's spacing to routed wires can break
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
