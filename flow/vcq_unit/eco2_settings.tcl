# The second ECO reads sign-off's extraction of the first one's routed database, and repairs slew, setup and hold
# on it with the clock as it stands. The first pass times the nets it makes without extracted parasitics (run
# U9b: a split leaf below a gate and the hold cells it led to were 137 ps off), and a second pass that split
# leaves and sized gates again had the same fault on its own edits (run U9c: hold at SS from -111.0 to -194.7 ps).
source [file join [file dirname [info script]] eco_settings.tcl]
set eco_clock_balance 0
unset eco_clock_slew
