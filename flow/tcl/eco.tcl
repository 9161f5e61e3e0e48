read_db $::env(VCQ_BUILD)/routed.odb
source $::env(VCQ_SETTINGS)
source $::env(VCQ_CLOSURE)
source $::env(VCQ_ECO_SETTINGS)
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(VCQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VCQ_DONT_USE)

set reports $::env(VCQ_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/routed_hold.rpt
report_worst_slack -max
report_worst_slack -min

# where every cell stands and what it is, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# the wires of every net on a new, moved or resized cell are taken up and routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -or_seed 42 -verbose 1

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_hold.rpt

write_db $::env(VCQ_BUILD)/eco.odb
