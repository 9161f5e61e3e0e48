read_db $::env(VCQ_DB)

# one corner a session, as sign-off times it, so that each partition view keeps its own clock-to-output
set corner $::env(VCQ_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(VCQ_VT) {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${issue}.lib*]
  }
}
read_liberty $::env(VCQ_PART_VIEWS)/vcq_part_$corner.lib

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VCQ_SPEF)]} {
  read_spef $::env(VCQ_SPEF)
} else {
  estimate_parasitics -placement
}

# functional mode with scan_en and test_mode held low, propagated clocks
set ::clock_tree_built 1
read_sdc constraints/vcq_unit_func.sdc

set stage $::env(VCQ_STAGE)
set reports $::env(VCQ_BUILD)/reports
file mkdir $reports
set summary [open $reports/${stage}_${corner}.rpt w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $summary [format "%s %s  worst %8.1f ps  failing %6d  total %10.1f ps" $corner \
    [dict get {max setup min hold} $side] $worst [llength $paths] $total]
}
close $summary
puts [exec cat $reports/${stage}_${corner}.rpt]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${corner}_hold.rpt

# A partition's registers are at its clock pin's arrival plus the mean latency that its view carries, so the
# figures below set the partitions against the top's registers.
set latency [open $::env(VCQ_PART_VIEWS)/vcq_part_latency_$corner.txt]
if {![regexp {^([0-9.]+) ps} [read $latency] -> internal]} {
  error "timing: no latency in the $corner view's latency file"
}
close $latency
set top_mean [mean_clock_arrival clk_core]
set out [open $reports/${stage}_${corner}_clocks.rpt w]
foreach clock {clk_core clk_noc jtag_tck} {
  puts $out [format "%s mean arrival at the top's registers %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts $out [format "partition registers at the clock pin plus %.1f ps, their mean latency in the view" $internal]
foreach inst [lsort -dictionary [lmap cell [get_cells u_part*] {get_full_name $cell}]] {
  set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $inst/clk] vertices] 0] rise] clk_core]
  set pin_arrival [sta::time_sta_ui [lindex [dict values $pin_arrival] 0]]
  puts $out [format "%s clock pin %.1f ps, registers %.1f ps, %+.1f ps against the top's mean" $inst $pin_arrival \
    [expr {$pin_arrival + $internal}] [expr {$pin_arrival + $internal - $top_mean}]]
}
close $out
report_clock_latency -include_internal_latency -digits 1 >> $reports/${stage}_${corner}_clocks.rpt
report_clock_skew -setup -include_internal_latency -digits 1 >> $reports/${stage}_${corner}_clocks.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/${stage}_${corner}_clocks.rpt
