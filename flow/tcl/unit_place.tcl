read_db $::env(VCQ_BUILD)/stitched.odb
source $::env(VCQ_SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]
read_liberty $::env(VCQ_PART_VIEWS)/vcq_part_slow.lib
source [file join [file dirname [info script]] unit_constraints.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(VCQ_DONT_USE)

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing at ss with the partitions' slow views, in the flow's constraints (scan_en left free)
set reports $::env(VCQ_BUILD)/reports
file mkdir $reports
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(VCQ_BUILD)/placed.odb
