# hold on the routed database is repaired to a margin for flat timing at the top, where hold inside a block read 4
# to 6 ps worse than alone
set eco_hold_margin 8

# every signal net is routed again after the repair
set eco_reroute_all 1

# Leaf nets with a clock pin over this slew at ss get a second driver. Sign-off's limit is 60 ps at tt, which
# was about 65 ps at ss on the routed partition.
set eco_clock_slew 55

# Routing every net again after the repair cost up to 16 ps of setup at sign-off (rst_n into the sequencer's
# records), so setup is repaired with this margin.
set eco_setup_margin 20
