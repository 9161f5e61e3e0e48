# Register arrays are mapped to flip-flops before generic synthesis. As memories, memory_dff would take their
# read-address registers into the read ports, memory_map would rebuild those as unnamed copies and would name
# the flip-flops of a narrowed word by bit position, so that neither kept the name of the RTL register it holds.

# the Tcl command proc hides the pass of that name
yosys proc
memory_collect
memory_map
opt_clean
