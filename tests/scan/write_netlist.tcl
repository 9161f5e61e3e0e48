read_db $::env(VCQ_ODB)
write_verilog $::env(VCQ_NETLIST)
