# The fourth ECO pass reads sign-off's extraction of the third one's routed database (U21). It makes hold room on
# the short branches of the target addresses' adders (unit_eco_hold_room.tcl), so that their registers can take
# the third pass's clock chains, then runs the third pass's edits and repair again on what U21 left: its setup
# misses launched from registers that the third pass did not move (offsets and header addresses into the target
# addresses, u_merge.attribute_owner[1] into g_port[7].ready), a wire buffer over the slew limit that the third
# pass's repair made (wire55210/A, 338.2 ps at sign-off) and the scan hold misses at FF that its chains left
# (-13.1 ps at u_merge.w_select[41]).
source [file join [file dirname [info script]] eco3_settings.tcl]
set eco_clock_balance_script unit_eco_hold_room.tcl

# the third pass put its delay cells behind jtag_trst_n and scan_in[35]; U21 passes both checks in mode shift
set eco_skew_port_delays {}

# Part H: the delay cell in front of a hold path's branch (HB4xp67, about 83 ps at SS on U19), the setup that the
# branch's input must keep at SS for it, in ps, and the most cells for one register (a first trial on U21 with two
# left u_merge.g_port[6].target_high[39] at 32.5 ps at FF against 39: each cell mends one branch of the adder;
# with four, U22 left g_port[5].target_high[38] and g_port[7].target_high[33] 1.3 and 1.8 ps short)
set eco_hold_room_cell HB4xp67_ASAP7_75t_R
set eco_hold_room_setup_room 120
set eco_hold_room_cells 5

# Part I (unit_eco_clock_spread.tcl): a pair of clock buffers on one rail that together drive this many um of
# wire or more has its longer-wire buffer moved this far along its row. On U22 the six pairs at 140 um and more
# (143 to 246 um) lie under four of the worst clock points of its IR maps at virus power (VDD 8.08, 7.57 and
# 6.92 mV, VSS 5.99 mV); the next pair drives 130 um and lies under no point above 5 mV. The drop around the worst
# point falls from 8.08 mV to about 5.7 mV within 2 um and to 4.4 mV within 8 um.
set eco_spread_wire 140
set eco_spread_distance 5.0
