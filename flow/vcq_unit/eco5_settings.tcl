# The fifth ECO pass reads sign-off's extraction of the fourth one's routed database (U23). It runs the fourth
# pass's edits again (parts I and H, then the third pass's A to G) and the repair, and then part J
# (unit_eco_launch_all.tcl): every register that launches a setup miss left after those edits is tried by part
# C's rule, whether the miss ends at a register or at a clock gate's enable. U23 left, by sign-off, setup -19.1 ps
# at SS from u_merge.attribute_owner[2] into u_merge.g_port[7].ready (the fourth pass had moved
# attribute_owner[1], the worst launcher then), -10.1 to -1.1 ps into the read and AR FIFOs' entry-1 gate enables
# from u_axi_read.r_id[0] and u_bist.hold, -0.8 ps into a lane word, -3.8 ps on three write-address outputs, and
# hold -5.4 ps at FF into three target addresses whose clocks the passes delayed.
source [file join [file dirname [info script]] eco4_settings.tcl]
set eco_clock_balance_script unit_eco_launch_all.tcl

# Part J: paths read at each endpoint, so that every launcher of a miss is found
set eco_launch_paths 20
