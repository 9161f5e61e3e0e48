name,figure,value
vcq_part,bench_cycles_per_vector,32
vcq_part,bench_lanes,4
vcq_part,cell_area_um2,8747.72
vcq_part,core_area_um2,25156.1
vcq_part,die_area_um2,25848.8
vcq_part,excepted_endpoints,0
vcq_part,exceptions,3
vcq_part,hold_slack_ns,0.002345
vcq_part,lane_cycles_per_vector,128
vcq_part,period_ns,0.888889
vcq_part,power_mw,51.8745
vcq_part,setup_slack_ns,0.011197
vcq_part,synth_cells,54330
vcq_part,timed_endpoints,44242
vcq_part,wire_length_um,454406
