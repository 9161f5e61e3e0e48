# Useful skew on the routed top, for the setup misses that the second ECO pass leaves (the third pass). eco.tcl
# sources it after global_route -start_incremental, with sign-off's extraction of the second pass read, and before
# repair_design and repair_timing, which then see the moved clocks.
#
# Why the clock and not the data: a repair that resizes a driver times the driver's net with no parasitics from
# then on (EST-0027), so the second pass of run U18 read u_bist.hold into u_merge.ar_select as repaired (-0.7 ps)
# and sign-off read it at -50.1 ps on the routed result, the same as before the pass. A buffer put in front of a
# register's clock pin changes no data net: the extracted wires stay valid, and only the buffer's own short net
# is timed without parasitics.
#
# A. Output budgets at SS as sign-off sets them. The flow counts an output's outside delay from the register
#    nearest the mean clock arrival at every corner, which sat 15.6 ps after the mean of clk_noc at SS on U18 and so
#    read axi_wdata 30 ps better than sign-off (-39.8 against -69.6 ps). The budgets are set again as numbers,
#    the late side from the mean at the slow corner and the early side from the mean at the fast corner, as
#    sign-off sets them at SS and at FF. At the fast corner the late number lies after the mean there, which only
#    eases setup, and at the slow corner the early one before it, which only eases hold.
# B. A register whose data input misses setup at the slow corner takes a chain of buffers in front of its clock
#    pin, if the paths that it launches keep the added delay and a margin, and the hold checks at its inputs keep
#    the delay at both corners. Registers on one leaf net with the same chain length share one chain.
# C. A register that launches an output that misses setup moves from its leaf net to the net in front of the leaf
#    buffer (a buffer only, never a gate or an inverter), if the checks at its inputs keep that advance at the slow
#    corner and the hold checks of the paths it launches keep it at both corners.
# D. Delay cells behind the inputs whose misses lie in mode shift.
# E. Before B: a detour of buffers and inverters on a miss's path is cut short (unit_eco_detour.tcl).
# F. After B: a register-to-register miss whose capture took no chain has its launching register tried by C.
# G. A load near or over the slew limit on a net of two loads gets a buffer halfway from its driver.
#
# Checks B and C take the slack of register-to-register paths as this session times them, both corners loaded;
# the margin stands between them and sign-off's figures, which were not read here.

set skew_threshold [expr {-1.0 * $eco_skew_threshold}]

proc skew_ps {value} { return [format %.1f $value] }

# worst slack of the paths through a pin at one corner, or a large number when none is constrained
proc skew_pin_slack {pin side corner} {
  return [lindex [skew_pin_path $pin $side $corner] 0]
}

# that slack and the endpoint of its path
# (one path comes back from each path group: a register's data input can end a clock group's path and a
# max_delay group's path from a reset port, and the first of them need not be the worst)
proc skew_pin_path {pin side corner} {
  set worst [list 1e9 none]
  foreach path [find_timing_paths -through $pin -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "INF" && $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# the worst hold slack at one corner of the paths that a pin launches, apart for functional and scan endpoints,
# with the functional endpoint; a large number where there is none
proc skew_launch_hold {pin corner} {
  set functional [list 1e9 none]
  set scan 1e9
  foreach path [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    set end [get_property $path endpoint]
    if {[string first / [get_full_name $end]] >= 0 && [get_property $end lib_pin_name] eq "SI"} {
      set scan [expr {min($scan, $slack)}]
    } elseif {$slack < [lindex $functional 0]} {
      set functional [list $slack [get_full_name $end]]
    }
  }
  return [list {*}$functional $scan]
}

# the register's data inputs, clock pin and outputs, by direction and Liberty
proc skew_register_pins {inst_name} {
  set clock {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set lib_pin [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$lib_pin in {CLK CK}} {
      set clock $pin
    } elseif {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  return [list $clock $inputs $outputs]
}

# the clock's arrival at a pin of its tree at the slow corner, in ps (sign-off's helper, midway between early and late)
proc skew_clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $found] != 1 || ![dict exists $found [lindex [dict keys $found] 0] slow]} {
    error "eco skew: no single clock arrival at [get_full_name $pin] ($found)"
  }
  return [sta::time_sta_ui [dict get $found [lindex [dict keys $found] 0] slow]]
}

# the database's instance of a timer's cell name (the database keeps the names' escapes)
proc skew_db_inst {inst_name} {
  return [sta::sta_to_db_inst [get_cells $inst_name]]
}

proc skew_is_register {inst_name} {
  if {[get_cells -quiet $inst_name] eq ""} { return 0 }
  set master [[skew_db_inst $inst_name] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# A. output budgets as numbers: the late side from the mean at the slow corner, the early side from the mean at
# the fast corner, each exact at its own corner as sign-off sets it. Added beside the flow's reference-register
# delays, OpenSTA dropped their reference pin and kept the larger value (axi_wdata[189] from -44.5 to -484.2 ps),
# so the numbers replace them.
foreach {clock budget pattern} $eco_skew_output_budgets {
  set ports [get_ports -filter "direction == output" $pattern]
  set late [mean_clock_arrival $clock slow]
  set early [mean_clock_arrival $clock fast]
  set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
  set_output_delay -clock $clock -min [expr {0 - $early}] -add_delay $ports
  puts "eco skew: [llength $ports] outputs $pattern on $clock, $budget ps outside the mean of [skew_ps $late] ps at ss\
    and 0 ps outside the mean of [skew_ps $early] ps at ff"
}

# E. buffer detours on the misses' paths (unit_eco_detour.tcl), before any clock moves, on the budgets of A
source [file join [file dirname [info script]] unit_eco_detour.tcl]

# the misses at the slow corner, one path an endpoint
set captures [dict create]
set internal {}
set launches [dict create]
set skipped 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $skew_threshold] {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  # a port's pin has no instance in its name
  if {[string first / $end_name] < 0} {
    set start_name [get_full_name $start]
    set inst_name [file dirname $start_name]
    if {[string first / $start_name] < 0 || ![skew_is_register $inst_name]} {
      puts "eco skew: $end_name at [skew_ps $slack] ps is launched by $start_name, left to the repair"
      incr skipped
      continue
    }
    if {![dict exists $launches $inst_name] || [lindex [dict get $launches $inst_name] 0] > $slack} {
      dict set launches $inst_name $slack
    }
    continue
  }
  set inst_name [file dirname $end_name]
  if {![skew_is_register $inst_name]} {
    puts "eco skew: $end_name at [skew_ps $slack] ps is no register's input, left to the repair"
    incr skipped
    continue
  }
  if {![dict exists $captures $inst_name] || [dict get $captures $inst_name] > $slack} {
    dict set captures $inst_name $slack
  }
  # the launching register, for C when no chain serves this capture
  set start_name [get_full_name $start]
  if {[string first / $start_name] >= 0 && [skew_is_register [file dirname $start_name]] &&
      [file dirname $start_name] ne $inst_name} {
    lappend internal [list $inst_name [file dirname $start_name] $slack]
  }
}
puts "eco skew: [dict size $captures] capturing and [dict size $launches] launching registers miss setup below\
  [skew_ps $skew_threshold] ps at ss, $skipped endpoints left to the repair"

# B. capture registers: decide each chain, then build them by leaf net. A stage gains its early-derated delay on
# the capture, and costs its late-derated delay on the paths that the register launches and on hold at its
# inputs. Hold at a scan input is left to the hold repair that follows, within eco_skew_scan_debt at ss: a scan
# path is timed for setup only in shift, on the test clock's period.
set chains [dict create]
foreach inst_name [lsort [dict keys $captures]] {
  set slack [dict get $captures $inst_name]
  set need [expr {-$slack + $eco_skew_setup_margin}]
  set stages [expr {int(ceil($need / $eco_skew_stage_gain))}]
  if {$stages > $eco_skew_max_stages} {
    puts "eco skew: $inst_name at [skew_ps $slack] ps would need $stages stages, left to the repair"
    continue
  }
  lassign [skew_register_pins $inst_name] clock inputs outputs
  set late [expr {$stages * $eco_skew_stage_slow}]
  set early [expr {$stages * $eco_skew_stage_fast}]
  set reason ""
  set debts {}
  foreach pin $outputs {
    set launch [skew_pin_slack $pin max slow]
    if {$launch < $late + $eco_skew_setup_margin} {
      set reason "it launches [skew_ps $launch] ps at ss"
      break
    }
  }
  if {$reason eq ""} {
    foreach pin $inputs {
      lassign [skew_pin_path $pin min slow] hold_slow end_slow
      lassign [skew_pin_path $pin min fast] hold_fast end_fast
      if {$hold_slow >= $late + $eco_skew_hold_margin && $hold_fast >= $early + $eco_skew_hold_margin} continue
      set debt [expr {$late + $eco_skew_hold_margin - $hold_slow}]
      if {[get_property $pin lib_pin_name] eq "SI" && $debt <= $eco_skew_scan_debt} {
        lappend debts "[get_full_name $pin] [skew_ps $hold_slow] ps at ss and [skew_ps $hold_fast] ps at ff"
        continue
      }
      set reason "hold at [get_full_name $pin] is [skew_ps $hold_slow] ps at ss and [skew_ps $hold_fast] ps at ff"
      break
    }
  }
  if {$reason ne ""} {
    puts "eco skew: $inst_name at [skew_ps $slack] ps kept, $reason"
    continue
  }
  set net [get_full_name [get_nets -of_objects $clock]]
  # Registers share a chain only within eco_skew_group_radius of its first one. A chain of U19 drove two
  # registers far apart through 10.7 fF, 44.6 ps a stage at FF where 17 ps were counted, since the session times
  # a new net without its wire, and hold at one of them missed by 15.9 ps.
  lassign [[skew_db_inst $inst_name] getLocation] x y
  set key ""
  dict for {candidate pins} $chains {
    lassign $candidate candidate_net candidate_stages candidate_x candidate_y
    if {$candidate_net eq $net && $candidate_stages == $stages &&
        abs($candidate_x - $x) + abs($candidate_y - $y) <= $eco_skew_group_radius * $dbu} {
      set key $candidate
      break
    }
  }
  if {$key eq ""} {
    set key [list $net $stages $x $y]
  }
  dict lappend chains $key [get_full_name $clock]
  puts "eco skew: $inst_name at [skew_ps $slack] ps takes $stages stages on $net"
  foreach debt $debts {
    puts "eco skew:     scan hold left to the repair: $debt"
  }
}

set count 0
dict for {key clock_pins} $chains {
  lassign $key net stages x y
  # beside the first register of the group
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set loads $clock_pins
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name eco_skew_[incr count]
    insert_buffer -buffer_cell $eco_skew_stage_cell -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
    # the next stage drives this one, found from its load since the tool may change the name that it was given
    set load [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
    set loads [list "[[[[$load getNet] getFirstOutput] getInst] getName]/A"]
  }
  puts "eco skew: [llength $clock_pins] clock pins on $net behind $stages stages"
}
puts "eco skew: [dict size $chains] chains, $count buffers"

# F. A register-to-register miss whose capture took no chain goes to C with its launching register: on U19,
# u_merge.attribute_owner[4] launched u_merge.g_port[7].ready's miss (-29.2 ps at SS) on a clock 108 ps later
# than the capture's, and the capture itself could take no chain since the paths that it launches had 60.3 ps.
set chained [dict create]
dict for {key clock_pins} $chains {
  foreach pin $clock_pins {
    dict set chained [file dirname $pin] 1
  }
}
set internal_launches 0
foreach miss $internal {
  lassign $miss capture_name launch_name slack
  if {[dict exists $chained $capture_name]} continue
  if {![dict exists $launches $launch_name]} {
    incr internal_launches
  }
  if {![dict exists $launches $launch_name] || [dict get $launches $launch_name] > $slack} {
    dict set launches $launch_name $slack
  }
}
puts "eco skew: $internal_launches launching registers of register misses without a chain go to C"

# C. launch registers of output misses, and of register misses that B left (F): up to eco_skew_launch_levels
# buffers earlier on their tree, the fewest
# that meet the miss with the margin, or the most that the checks allow
set advanced 0
foreach inst_name [lsort [dict keys $launches]] {
  set slack [dict get $launches $inst_name]
  if {[dict exists $captures $inst_name]} {
    puts "eco skew: $inst_name at [skew_ps $slack] ps kept, it also captures a miss"
    continue
  }
  lassign [skew_register_pins $inst_name] clock inputs outputs
  set clock_iterm [sta::sta_to_db_pin $clock]
  set leaf [$clock_iterm getNet]
  set capture 1e9
  foreach pin $inputs {
    set capture [expr {min($capture, [skew_pin_slack $pin max slow])}]
  }
  # hold of the functional paths that it launches must keep the advance; scan paths may leave it to the repair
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
    # The net joined must be a buffer's too. U22 moved two header-address registers onto a header gate's
    # output, an ICGx1, which then drove 5.97 fF at 93.9 ps of slew: the registers left behind the gate came
    # later than counted (the worst setup miss, -37.8 ps) and two clock pins broke the 60 ps slew limit at TT.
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
    puts "eco skew: $inst_name at [skew_ps $slack] ps kept on [$leaf getName], $reason"
    continue
  }
  lassign $chosen parent advance level
  $clock_iterm disconnect
  $clock_iterm connect $parent
  lappend rerouted $leaf $parent
  incr advanced
  puts "eco skew: $inst_name at [skew_ps $slack] ps moved from [$leaf getName] to [$parent getName], $level buffers and\
    [skew_ps $advance] ps earlier at ss[expr {$reason ne "" ? ", not further: $reason" : ""}]"
}
puts "eco skew: $advanced launching registers moved earlier"

# D. Delay cells behind two inputs whose misses lie in mode shift, which the flow's constraints do not time. The
# TAP's falling-edge flops are clocked late in shift (1,092.7 ps at SS on U19, through a BUFx12 with 113 loads and
# an inverter each), and jtag_trst_n, which may change at the core's mean arrival (838.2 ps), missed their removal
# by 120.6 ps at SS, 53.4 ps at TT and 19.2 ps at FF; scan_in[35] missed hold into the TAP's error synchronizer by
# 18.6 ps at SS. Recovery and setup there have over a nanosecond to spare. One HB4xp67_ASAP7_75t_R in front of
# jtag_trst_n's input buffer on U19's database added about 83 ps at SS.
unset_dont_use [get_lib_cells $eco_skew_port_delay_cell]
foreach {port stages} $eco_skew_port_delays {
  set loads [get_full_name [get_pins -of_objects [get_nets $port] -filter "direction == input"]]
  if {[llength $loads] != 1} {
    error "eco skew: $port drives [llength $loads] pins, where one input buffer was expected"
  }
  set inst [skew_db_inst [file dirname [lindex $loads 0]]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name eco_port_delay_[incr count]
    insert_buffer -buffer_cell $eco_skew_port_delay_cell -load_pins $loads -location $location -buffer_name $name \
      -net_name ${name}_net
    set load [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
    set loads [list "[[[[$load getNet] getFirstOutput] getInst] getName]/A"]
  }
  puts "eco skew: $port behind $stages $eco_skew_port_delay_cell"
}
set_dont_use [get_lib_cells $eco_skew_port_delay_cell]

# G. A load within eco_slew_several_margin percent of the slew limit, or over it, on a net of two to
# eco_slew_max_loads loads gets a buffer halfway from its driver, as eco.tcl gives a single load after
# repair_design. (With eco.tcl's margin of 10% it took 35 loads, most of them partition inputs at 288 to 300 ps,
# which sign-off passes.) repair_design judges a net with extracted wires on
# its pins alone (EST-0027), so it never found wire54253/A on U19 (324.1 ps here, 323.6 ps at sign-off, over the
# 320 ps limit), whose net has two loads; eco.tcl's own rule leaves such a net alone.
set count 0
foreach {load_name driver pin_count slew} $slow_loads {
  if {$pin_count < 3 || $pin_count > $eco_slew_max_loads + 1 ||
      $slew < $eco_slew_limit * (1 - $eco_slew_several_margin / 100.0)} continue
  set net [get_nets -of_objects [get_pins $load_name]]
  if {[llength [get_pins -of_objects $net]] != $pin_count ||
      [get_full_name [get_pins -of_objects $net -filter "direction == output"]] ne $driver} {
    puts "eco slew: $load_name at $slew ps left alone, its net changed in this pass"
    continue
  }
  set driver_inst [$block findInst [file dirname $driver]]
  if {$driver_inst eq "NULL"} {
    puts "eco slew: $load_name at $slew ps left alone, a port drives it"
    continue
  }
  set load_inst [$block findInst [file dirname $load_name]]
  lassign [$driver_inst getLocation] x1 y1
  lassign [$load_inst getLocation] x2 y2
  set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  set name eco_slew_load_[incr count]
  set cell [[$driver_inst getMaster] getName]
  if {![string match BUF* $cell]} {
    set cell BUFx6f_ASAP7_75t_L
  }
  insert_buffer -buffer_cell $cell -load_pins [list $load_name] -location $location -buffer_name $name \
    -net_name ${name}_net
  puts [format "eco slew: %s at %s ps on a net of %d loads, one %s at (%.1f, %.1f)" $load_name $slew \
    [expr {$pin_count - 1}] $cell {*}$location]
}
puts "eco slew: $count loads of nets with several loads buffered"
