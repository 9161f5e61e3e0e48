# The second pass repairs slew, setup and hold on sign-off's extraction of the first pass's database, with the
# clock as it stands, and routes only the nets that it touches.
source [file join [file dirname [info script]] eco_settings.tcl]
unset eco_clock_slew
unset eco_port_skew
set eco_reroute_all 0

# the nets that this pass leaves keep their wires, so setup needs only a small margin
set eco_setup_margin 5
