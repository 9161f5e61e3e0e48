read_db $::env(VCQ_BUILD)/tree.odb
source $::env(VCQ_CLOSURE)
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(VCQ_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(VCQ_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "balance: [$inst getName] drives nothing"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaves over the slew budget at ss are split before anything is measured, twice for a leaf that spans far
source [file join [file dirname [info script]] clock_leaf_split.tcl]
for {set round 0} {$round < 2} {incr round} {
  set split [split_clock_leaves $clock_leaf_slew]
  puts "balance: $split clock leaves split"
  if {!$split} break
  detailed_placement
  estimate_parasitics -placement
}

# then the clock gates are sized to their loads (clock_gate_size.tcl)
if {[info exists gate_slew]} {
  source [file join [file dirname [info script]] clock_gate_size.tcl]
  if {[size_clock_gates $gate_slew $gate_cells]} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# The partitions' registers are clocked at the clock pin's arrival plus their mean latency, which the slow view
# carries.
set latency [open $::env(VCQ_PART_VIEWS)/vcq_part_latency_slow.txt]
if {![regexp {^([0-9.]+) ps} [read $latency] -> internal]} {
  error "balance: no latency in the slow view's latency file"
}
close $latency
set internal [expr {$internal * 1e-12}]

proc rise_arrival {pin {clocks {clk_core clk_noc jtag_tck}}} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock $clocks {
    if {[dict exists $found $clock slow]} {
      return [dict get $found $clock slow]
    }
  }
  error "balance: no clock arrival at ss on [get_full_name $pin]"
}

# registers reached from a net through clock buffers and inverters alone
proc ungated_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [output_net $inst]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# clock gates reached from a net through clock buffers, each with its registers
proc gates_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [output_net $inst]
      } elseif {[string match ICG* $master]} {
        lappend found [list [get_pins [$inst getName]/CLK] [ungated_registers [output_net $inst]]]
      }
    }
  }
  return $found
}

# Reading one pin's arrival takes about a third of a millisecond, and a mean is taken over at most 200 pins
# spread evenly over the list.
proc mean_arrival {pins {clocks {clk_core clk_noc jtag_tck}}} {
  set stride [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set k 0} {$k < [llength $pins]} {incr k $stride} {
    set sum [expr {$sum + [rise_arrival [lindex $pins $k] $clocks]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# a buffer in front of one pin, placed beside it
proc delay_pin {pin buffer} {
  global balance_cell block
  insert_buffer -buffer_cell $balance_cell -load_pins [list $pin] -buffer_name $buffer -net_name ${buffer}_net
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  $inst setLocation $x [expr {$y - 1000}]
  $inst setPlacementStatus PLACED
  return [$inst getName]
}

# What is balanced: each region's registers, each partition's registers, the latest gated registers under each
# root of gates, and the noc and tck registers. Each is read at the pin where its chain goes.
proc root_input {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "balance: the tree stage made no $name"
  }
  return [get_pins $name/A]
}

set items {}
set parts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "vcq_part" ? [$inst getName] : [continue]}
}]]
for {set k 0} {$k < [llength $parts]} {incr k} {
  lappend items [list region [root_input clk_core_region$k] [ungated_registers [output_net [$block findInst clk_core_region$k]]] core]
  lappend items [list partition [get_pins [lindex $parts $k]/clk] {} core]
  if {[$block findInst clk_core_gates$k] ne "NULL"} {
    lappend items [list gates [root_input clk_core_gates$k] [gates_below [output_net [$block findInst clk_core_gates$k]]] core]
  }
}
for {set group 0} {[$block findInst clk_core_middle$group] ne "NULL"} {incr group} {
  lappend items [list region [root_input clk_core_middle$group] [ungated_registers [output_net [$block findInst clk_core_middle$group]]] \
                   core]
}
for {set group 0} {[$block findInst clk_core_middle_gates$group] ne "NULL"} {incr group} {
  lappend items [list gates [root_input clk_core_middle_gates$group] \
                   [gates_below [output_net [$block findInst clk_core_middle_gates$group]]] core]
}
foreach {name domain} {clk_noc noc clk_tck tck} {
  lappend items [list region [root_input ${name}_root] [ungated_registers [output_net [$block findInst ${name}_root]]] $domain]
  if {[$block findInst ${name}_gates] ne "NULL"} {
    lappend items [list gates [root_input ${name}_gates] [gates_below [output_net [$block findInst ${name}_gates]]] $domain]
  }
}

proc figure {item {clocks {clk_core clk_noc jtag_tck}}} {
  global internal
  lassign $item kind pin below
  switch $kind {
    region {
      return [mean_arrival $below $clocks]
    }
    partition {
      return [expr {[rise_arrival $pin $clocks] + $internal}]
    }
    gates {
      return [tcl::mathfunc::max {*}[lmap gate $below {mean_arrival [lindex $gate 1] $clocks}]]
    }
  }
}

# Each domain's target is its latest figure before any chain, so that a stage that overshoots does not move it.
# The core's figures set the core's target, and the noc and tck roots are brought only to the later of their own
# two here, since their chains for shift go on the test clock's input of their muxes below. A chain grows while
# its figure is short of its target by more than half its last stage.
sta::worst_slack_cmd max
set figures [lmap item $items {figure $item}]
set targets [dict create]
foreach item $items arrival $figures {
  set domain [lindex $item 3]
  if {![dict exists $targets $domain] || $arrival > [dict get $targets $domain]} {
    dict set targets $domain $arrival
  }
}
set target [dict get $targets core]

set stage_delay [dict create]
set stages [dict create]
set last_buffer [dict create]
while 1 {
  set inserted 0
  foreach item $items arrival $figures {
    set name [get_full_name [lindex $item 1]]
    set goal [dict get $targets [lindex $item 3]]
    set delay [expr {[dict exists $stage_delay $name] ? [lindex [dict get $stage_delay $name] 0] : $balance_step * 1e-12}]
    if {$arrival >= $goal - $delay / 2} continue
    dict incr stages $name
    if {[dict get $stages $name] > $balance_max_stages} {
      error [format "balance: %s still %.1f ps early after %d stages" $name [expr {($goal - $arrival) * 1e12}] $balance_max_stages]
    }
    set buffer clock_delay_[regsub -all {[^A-Za-z0-9]} [file dirname $name] _]_[dict get $stages $name]
    dict set last_buffer $name [delay_pin [lindex $item 1] $buffer]
    dict set stage_delay $name [list $delay $arrival]
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set figures [lmap item $items {figure $item}]
  foreach item $items arrival $figures {
    set name [get_full_name [lindex $item 1]]
    if {[dict exists $stage_delay $name]} {
      lassign [dict get $stage_delay $name] delay before
      if {$arrival > $before} {
        dict set stage_delay $name [list [expr {$arrival - $before}] $arrival]
      }
    }
  }
}

# The last stage of each chain takes the trim cell that brings its figure nearest the target. The cells are tried
# on every chain at once, one timing update each.
set trials [dict create]
foreach cell $balance_trim_cells {
  dict for {name buffer} $last_buffer {
    replace_cell $buffer $cell
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach item $items {
    dict set trials [get_full_name [lindex $item 1]] $cell [expr {abs([figure $item] - [dict get $targets [lindex $item 3]])}]
  }
}
dict for {name buffer} $last_buffer {
  replace_cell $buffer [lindex [lsort -real -stride 2 -index 1 [dict get $trials $name]] 0]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

dict for {domain goal} $targets {
  puts [format "balance: %s target %.1f ps at ss" $domain [expr {$goal * 1e12}]]
}
foreach item $items {
  set name [get_full_name [lindex $item 1]]
  puts [format "balance: %-28s %-9s %-4s %5d below, %6.1f ps, %2d stages" $name [lindex $item 0] [lindex $item 3] \
    [llength [lindex $item 2]] [expr {[figure $item] * 1e12}] [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]]
}

# Each gate's registers then come to the target: a chain in front of the gate's clock pin, grown in rounds over
# all gates. The gate's clock leads its registers by the gate and its subtree.
set gates {}
foreach item $items {
  if {[lindex $item 0] eq "gates"} {
    foreach gate [lindex $item 2] {
      lappend gates [concat $gate [list [dict get $targets [lindex $item 3]]]]
    }
  }
}
set gate_delay [dict create]
set padded 0
while 1 {
  set inserted 0
  foreach gate $gates {
    lassign $gate pin registers goal
    set name [get_full_name $pin]
    set arrival [mean_arrival $registers]
    set delay [expr {$balance_step * 1e-12}]
    if {[dict exists $gate_delay $name]} {
      set delay [expr {max($arrival - [lindex [dict get $gate_delay $name] 1], 1e-12)}]
    }
    if {$arrival >= $goal - $delay / 2} continue
    dict incr stages $name
    if {[dict get $stages $name] > $balance_max_stages} {
      error [format "balance: %s still %.1f ps early after %d stages" $name [expr {($goal - $arrival) * 1e12}] \
        $balance_max_stages]
    }
    delay_pin $pin clock_delay_[regsub -all {[^A-Za-z0-9]} [file dirname $name] _]_[dict get $stages $name]
    dict set gate_delay $name [list $delay $arrival]
    incr inserted
    incr padded
  }
  if {!$inserted} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set spread [lmap gate $gates {expr {([mean_arrival [lindex $gate 1]] - [lindex $gate 2]) * 1e12}}]
puts [format "balance: %d gates, %d chain stages, gated registers %+.1f to %+.1f ps from the target" \
  [llength $gates] $padded [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# In shift every mux passes clk_test, and the noc and tck registers must then arrive with the core's. A chain on
# the pin where clk_test enters their mux, which func never passes, brings them there. The test clock is created
# here only to read its arrivals, which the flow's constraints let through every mux with test_mode free.
create_clock -name balance_test -period 5000 [get_ports clk_test]
set test_nets [dict create]
set nets [list [[$block findBTerm clk_test] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  dict set test_nets [$net getName] 1
  foreach iterm [loads_of $net] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [output_net [$iterm getInst]]
    }
  }
}

# The mux is the first cell above the root that is not a buffer, and the chain goes on its input whose cone takes
# clk_test within three gates. Synthesis shares the gate that ands clk_test with test_mode among all three muxes,
# so a chain ahead of that gate would delay the core as well.
proc test_entry {root_name} {
  global block test_nets
  set inst [$block findInst $root_name]
  while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "balance: no mux above $root_name"
    }
    set inst [$driver getInst]
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set nets [list [$input getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $test_nets [$net getName]]} {
          return [get_pins [$inst getName]/[[$input getMTerm] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set nets $next
    }
  }
  error "balance: clk_test does not reach the mux above $root_name"
}

proc shift_figure {domain} {
  global items
  set found {}
  foreach item $items {
    if {[lindex $item 3] eq $domain} {
      lappend found [figure $item balance_test]
    }
  }
  return $found
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set core_shift 0.0
set core_figures [shift_figure core]
foreach figure $core_figures {
  set core_shift [expr {$core_shift + $figure / [llength $core_figures]}]
}
foreach {root domain} {clk_noc_root noc clk_tck_root tck} {
  set entry [test_entry $root]
  set delay [expr {$balance_step * 1e-12}]
  set count 0
  while 1 {
    set arrival [tcl::mathfunc::max {*}[shift_figure $domain]]
    if {$arrival >= $core_shift - $delay / 2} break
    if {[incr count] > $balance_max_stages} {
      error [format "balance: %s still %.1f ps early in shift after %d stages" $domain [expr {($core_shift - $arrival) * 1e12}] \
        $balance_max_stages]
    }
    delay_pin $entry clock_delay_test_${domain}_$count
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set after [tcl::mathfunc::max {*}[shift_figure $domain]]
    if {$after > $arrival} {
      set delay [expr {$after - $arrival}]
    }
  }
  puts [format "balance: %s in shift %.1f ps against the core's %.1f ps, %d stages at %s" $domain \
    [expr {[tcl::mathfunc::max {*}[shift_figure $domain]] * 1e12}] [expr {$core_shift * 1e12}] $count [get_full_name $entry]]
}
delete_clock [get_clocks balance_test]

# the chains join the supplies before they are marked dont-touch, which global_connect skips
global_connect

# The repairs that follow swapped tree cells to faster ones and took stages out of the chains, which moved
# gated registers up to 170 ps (run U7). Every buffer and inverter between the clock ports and the registers is
# left alone. Gates and muxes stay free, since the repair must be able to buffer their enables and selects.
set walked 0
set nets [lmap port {clk_core clk_noc jtag_tck clk_test} {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    dict set seen [$inst getName] 1
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      $inst setDoNotTouch 1
      incr walked
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "balance: $walked clock buffers and inverters left alone by the repairs"

source [file join [file dirname [info script]] cts_repair.tcl]
