# a second pass reads the first one's database, named with its output by the level's make rules
set eco_input [expr {[info exists ::env(VCQ_ECO_INPUT)] ? $::env(VCQ_ECO_INPUT) : "$::env(VCQ_BUILD)/routed.odb"}]
set eco_output [expr {[info exists ::env(VCQ_ECO_OUTPUT)] ? $::env(VCQ_ECO_OUTPUT) : "$::env(VCQ_BUILD)/eco.odb"}]
read_db $eco_input
source $::env(VCQ_SETTINGS)
source $::env(VCQ_CLOSURE)
source $::env(VCQ_ECO_SETTINGS)
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(VCQ_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(VCQ_DONT_USE)

set reports $::env(VCQ_BUILD)/reports/[file rootname [file tail $eco_output]]
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing on the routed wires, as sign-off extracted them from the database before the ECO. The flow's own
# extraction read the worst setup path 160 ps better than sign-off did.
read_spef -corner slow $::env(VCQ_ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(VCQ_ECO_PARASITICS)/FF.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/routed_hold.rpt
report_worst_slack -max
report_worst_slack -min

# where every cell stands and what it is, to find the nets that the repair touches
# (the split clock drivers below are new cells too)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# A port register clocked more than eco_port_skew before the mean of all registers at ss gets a buffer in
# front of its clock pin. Its leaf came out early after the tree (P6: 47.8 ps against the 44.4 ps that the
# partition's port budgets allow). They are found before any cell changes: found after the leaf split, they had
# not been found after fifteen minutes.
if {[info exists eco_port_skew]} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means slow]
  # the registers that paths from a data input end at or paths to a data output start from, one path each
  set port_registers [dict create]
  foreach path [find_timing_paths -from [get_ports -filter "direction == input" $eco_port_patterns] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [file dirname [get_full_name [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [get_ports -filter "direction == output" $eco_port_patterns] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [file dirname [get_full_name [get_property $path startpoint]]] 1
  }
  set early {}
  foreach cell [dict keys $port_registers] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin eq "" || ![dict exists $pins $clock_pin]} continue
    set arrival [dict get $pins $clock_pin slow]
    if {$mean - $arrival > $eco_port_skew * 1e-12} {
      lappend early $cell $clock_pin [expr {($mean - $arrival) * 1e12}]
    }
  }
}

# Loads over the slew margin on the extracted wires, with their driver and load count. repair_design takes up a
# net's extracted parasitics when it visits it and, with no estimate of its own (EST-0027), judges the net on its
# pins alone, so a long wire with one load is never found. P6: bit 185 of the west tail SRAM's write data, 134 um
# from a BUFx6f at 339.7 ps.
set slow_loads {}
if {[info exists eco_slew_margin]} {
  set_max_transition [expr {$eco_slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
  set report $reports/routed_slew.rpt
  report_check_types -max_slew -violators -corner slow > $report
  set_max_transition $eco_slew_limit [current_design]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> load_name slew]} continue
    # An output port, or a driver's own pin, is left to repair_design, which sizes the driver. Taken for a load,
    # a driver's pin got a buffer that fought it (run U9).
    if {[get_pins -quiet $load_name] eq "" || [get_property [get_pins $load_name] direction] ne "input"} {
      puts "eco: $load_name at $slew ps is not a load pin, left to the repair"
      continue
    }
    set net [get_nets -of_objects [get_pins $load_name]]
    set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
    lappend slow_loads $load_name $driver [llength [get_pins -of_objects $net]] $slew
  }
  close $file
  puts "eco: [expr {[llength $slow_loads] / 4}] loads over the slew margin on the routed wires"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# a level may balance its clock roots again on the routed wires before any other edit
set rerouted {}
if {[info exists eco_clock_balance] && $eco_clock_balance} {
  source [file join [file dirname [info script]] $eco_clock_balance_script]
}

if {[info exists eco_port_skew]} {
  # named here: left to the tool, the name crashed it (SIGSEGV in dbBlock::makeNewInstName)
  set count 0
  foreach {cell clock_pin lead} $early {
    set name eco_clock_skew_[incr count]
    insert_buffer -buffer_cell $eco_skew_cell -load_pins [list $clock_pin] -buffer_name $name -net_name $name
    puts [format "eco: %s clocked %.1f ps before the mean, one %s in front of its clock pin" $cell $lead $eco_skew_cell]
  }
  puts "eco: [expr {[llength $early] / 3}] port registers delayed"
}

# leaves of the tree whose clock pins are over the slew limit at ss get a second driver
if {[info exists eco_clock_slew]} {
  source [file join [file dirname [info script]] clock_leaf_split.tcl]
  puts "eco: [split_clock_leaves $eco_clock_slew] clock drivers split"
}

# A clock gate whose gated net is over the leaf limit at ss takes a stronger gate of the same kind. The gates
# are ICGx1, which the repairs may not size, and a leaf split below a gate doubles its load: in run U9b one drove
# 19 fF at 299 ps, 137 ps of delay, and made the worst hold miss (-111.0 ps at SS) on a scan path into its register.
if {[info exists eco_gate_slew]} {
  set gate_master [[ord::get_db] findMaster $eco_gate_cell]
  set strengthened 0
  foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
      }
    }
    if {$worst <= $eco_gate_slew} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $gate_master
    $inst setDoNotTouch $kept
    incr strengthened
  }
  puts "eco: $strengthened clock gates over $eco_gate_slew ps at their loads now $eco_gate_cell"
}

# the slew limit with a margin, since the routes that follow lengthen some wires
repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]

# a single load that the repair left on its wire gets a buffer of its driver's type halfway along it
set count 0
foreach {load_name driver pin_count slew} $slow_loads {
  set net [get_nets -of_objects [get_pins $load_name]]
  set pins [get_pins -of_objects $net]
  if {[llength $pins] != $pin_count || [get_full_name [get_pins -of_objects $net -filter "direction == output"]] ne $driver} {
    continue
  }
  if {$pin_count != 2} {
    puts "eco: $load_name at $slew ps left alone, its net has [expr {$pin_count - 1}] loads"
    continue
  }
  set driver_inst [$block findInst [file dirname $driver]]
  if {$driver_inst eq "NULL"} {
    puts "eco: $load_name at $slew ps left alone, a port drives it"
    continue
  }
  set load_inst [$block findInst [file dirname $load_name]]
  lassign [$driver_inst getLocation] x1 y1
  lassign [$load_inst getLocation] x2 y2
  set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  set name eco_slew_[incr count]
  set cell [[$driver_inst getMaster] getName]
  if {![string match BUF* $cell]} {
    set cell BUFx6f_ASAP7_75t_L
  }
  insert_buffer -buffer_cell $cell -load_pins [list $load_name] -location $location -buffer_name $name \
    -net_name ${name}_net
  puts [format "eco: %s at %s ps, one %s at (%.1f, %.1f)" $load_name $slew $cell {*}$location]
}
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $eco_setup_margin
repair_hold -hold_margin $eco_hold_margin
puts "eco: hold cells moved beside their registers: [place_hold_cells]"

# Only new and resized cells may move. A routed cell that the legalizer moved kept its old wires, and the
# router then stopped on one of its pins (DRT-1231).
set touched [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rerouted {
  dict set touched [$net getName] $net
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a new or resized cell are taken up and routed again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# A route that kept the other wires ended with 735 violations around pins whose access the kept wires took. With
# eco_reroute_all, every signal wire is taken up and routed again from its guides.
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: every signal wire taken up, $cleared nets"
}

# A pin of a rerouted net can find every access point taken by the kept wires of its neighbours (DRT-1231). The
# wires of every net within a few microns of that pin are then taken up too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -or_seed 42 -verbose 1}]
  set messages [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $messages -> pin_name]} {
    error "eco: detailed route failed: [lindex [split [string trim $messages] \n] end]"
  }
  set pin_inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  lassign [$pin_inst getLocation] px py
  set reach [expr {3 * $dbu}]
  set cleared 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {abs($x - $px) > $reach || abs($y - $py) > $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: $pin_name had no access point, $cleared nets near it taken up"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_hold.rpt

write_db $eco_output
