# Every launching register of a remaining miss tried earlier (part J of the fifth ECO pass), sourced by eco.tcl
# as the pass's clock script. It runs the fourth pass's clock script first (unit_eco_hold_room.tcl: parts I and H,
# then unit_eco_skew.tcl's A to G), and then J on the misses that those edits leave.
#
# Why: part F hands part C only the launching register of each capture's worst path, and part C takes no miss
# that ends at a clock gate's enable. After the fourth pass (U23), sign-off read setup at -19.1 ps at SS from
# u_merge.attribute_owner[2] into u_merge.g_port[7].ready: the fourth pass had moved attribute_owner[1], the
# launcher of that capture's worst path then, 51 ps earlier, and the next launcher was left. Six more misses end at
# the enables of the read and AR FIFOs' entry gates (u_axi_read.r_id[0] into u_r_fifo.g_entry[1], -10.1 ps;
# u_bist.hold into u_ar_fifo.g_entry[1], -2.7 ps), which the repair that follows did not mend.
#
# What: after the edits above, the setup misses at the slow corner are found again, up to eco_launch_paths paths
# an endpoint, at registers, clock gates' enables and outputs alike. Each register that launches one of them goes
# through part C's rule with the worst slack of its misses: up to eco_skew_launch_levels buffers earlier on its
# clock tree, onto a net that a buffer drives, the fewest that meet the miss with eco_skew_setup_margin, if its
# inputs keep the advance with that margin at the slow corner and the hold of the functional paths it launches
# keeps it with eco_skew_hold_margin at both corners (its scan paths may leave up to eco_skew_scan_debt ps to the
# hold repair). A register whose own inputs miss is left alone. The moved clock pins' nets are routed again.

source [file join [file dirname [info script]] unit_eco_hold_room.tcl]

set launch_worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count $eco_launch_paths -unique_paths_to_endpoint -slack_max $skew_threshold] {
  set start_name [get_full_name [get_property $path startpoint]]
  if {[string first / $start_name] < 0} continue
  set inst_name [file dirname $start_name]
  if {![skew_is_register $inst_name]} continue
  set slack [get_property $path slack]
  if {![dict exists $launch_worst $inst_name] || [dict get $launch_worst $inst_name] > $slack} {
    dict set launch_worst $inst_name $slack
  }
}
puts "eco launch: [dict size $launch_worst] registers launch setup misses below [skew_ps $skew_threshold] ps at ss"

set launch_moved 0
foreach inst_name [lsort [dict keys $launch_worst]] {
  set slack [dict get $launch_worst $inst_name]
  lassign [skew_register_pins $inst_name] clock inputs outputs
  set clock_iterm [sta::sta_to_db_pin $clock]
  set leaf [$clock_iterm getNet]
  set capture 1e9
  foreach pin $inputs {
    set capture [expr {min($capture, [skew_pin_slack $pin max slow])}]
  }
  if {$capture < 0} {
    puts "eco launch: $inst_name at [skew_ps $slack] ps kept, its inputs miss by [skew_ps $capture] ps"
    continue
  }
  set hold_slow 1e9
  set hold_fast 1e9
  set hold_end ""
  set scan_slow 1e9
  foreach pin $outputs {
    lassign [skew_launch_hold $pin slow] value end scan
    set hold_slow [expr {min($hold_slow, $value)}]
    set scan_slow [expr {min($scan_slow, $scan)}]
    lassign [skew_launch_hold $pin fast] value end scan
    if {$value < $hold_fast} { set hold_fast $value; set hold_end $end }
  }
  set arrival [skew_clock_arrival $clock]
  set chosen ""
  set net $leaf
  set reason ""
  for {set level 1} {$level <= $eco_skew_launch_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set reason "its clock net [$net getName] is not driven by a buffer"
      break
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      set reason "the net in front of [$buffer getName] is not driven by a buffer"
      break
    }
    set advance [expr {$arrival - [skew_clock_arrival [get_pins "[$buffer getName]/A"]]}]
    if {$capture < $advance + $eco_skew_setup_margin} {
      set reason "its inputs have [skew_ps $capture] ps at ss"
      break
    }
    if {$hold_slow < $advance * $eco_skew_stage_slow / $eco_skew_stage_gain + $eco_skew_hold_margin ||
        $hold_fast < $advance * $eco_skew_stage_fast / $eco_skew_stage_gain + $eco_skew_hold_margin} {
      set reason "hold of its paths is [skew_ps $hold_slow] ps at ss and [skew_ps $hold_fast] ps at ff (at $hold_end)"
      break
    }
    if {$advance * $eco_skew_stage_slow / $eco_skew_stage_gain + $eco_skew_hold_margin - $scan_slow > $eco_skew_scan_debt} {
      set reason "hold of its scan paths is [skew_ps $scan_slow] ps at ss"
      break
    }
    set chosen [list $parent $advance $level]
    if {$advance >= -$slack + $eco_skew_setup_margin} break
    set net $parent
  }
  if {$chosen eq ""} {
    puts "eco launch: $inst_name at [skew_ps $slack] ps kept on [$leaf getName], $reason"
    continue
  }
  lassign $chosen parent advance level
  $clock_iterm disconnect
  $clock_iterm connect $parent
  lappend rerouted $leaf $parent
  incr launch_moved
  puts "eco launch: $inst_name at [skew_ps $slack] ps moved from [$leaf getName] to [$parent getName], $level buffers\
    and [skew_ps $advance] ps earlier at ss[expr {$reason ne "" ? ", not further: $reason" : ""}]"
}
puts "eco launch: $launch_moved launching registers moved earlier"
