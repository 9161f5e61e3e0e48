read_db $::env(VCQ_BUILD)/groute.odb
source $::env(VCQ_SETTINGS)
source $::env(VCQ_CLOSURE)

set reports $::env(VCQ_BUILD)/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -or_seed 42 -verbose 1

write_db $::env(VCQ_BUILD)/routed.odb
