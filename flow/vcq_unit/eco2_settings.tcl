# The second ECO reads sign-off's extraction of the first one's routed database. The first edits nets that
# its own timing sees without parasitics, and in run U9b a gate's split leaf and the hold cells it led to were
# 137 ps off. The clock is not balanced again here.
source [file join [file dirname [info script]] eco_settings.tcl]
set eco_clock_balance 0
