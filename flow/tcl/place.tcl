read_db $::env(VCQ_BUILD)/stitched.odb
source $::env(VCQ_SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] read_constraints.tcl]

# clock nets are estimated on M5, where the tree will be routed, not at the platform's average
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(VCQ_DONT_USE)

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

set_placement_padding -masters $clock_gate_masters -left $clock_cell_pad -right $clock_cell_pad
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing at ss, with the derates and uncertainty of the constraints
set reports $::env(VCQ_BUILD)/reports
file mkdir $reports
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# cell mix: threshold voltages of the logic (the specification allows at most 28% slvt), tie cells and taps apart
set counts {L 0 R 0 SL 0 tie 0 tap 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    dict incr counts tap
  } elseif {[string match TIE* $master]} {
    dict incr counts tie
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells: %d logic (lvt %.1f%%, rvt %.1f%%, slvt %.1f%%), %d ties, %d taps" $logic \
  [expr {100.0 * [dict get $counts L] / $logic}] [expr {100.0 * [dict get $counts R] / $logic}] \
  [expr {100.0 * [dict get $counts SL] / $logic}] [dict get $counts tie] [dict get $counts tap]]

write_db $::env(VCQ_BUILD)/placed.odb
