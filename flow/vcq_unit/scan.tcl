# The top's own chains follow the partitions' 32 on scan_in[35:32]. The core domain holds 11,253 of the
# 13,214 scan flops and takes two chains, the noc (1,861) and tck (100) domains one each. No chain may end on
# a synchronizer's first stage, and the database keeps the backslash before each bracket of an instance name.
set scan_chains {clk_core 2 32 clk_noc 1 34 jtag_tck 1 35}
set scan_not_last {{*_sync.stage\\\[0\\\]*}}
