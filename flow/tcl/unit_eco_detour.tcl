# Buffer detours on the setup misses' paths (part E of the third ECO pass, sourced by unit_eco_skew.tcl before
# its clock moves).
#
# Why: on U19, u_axi_write.select[2] reached 30 of its 64 write-data muxes, which stand 3 to 50 um east of the
# register, through a buffer beside the register, an inverter 91 um to the west that the placer had put beside
# the slice's other loads, and three buffers on the way back east: 167 um of wire between two cells 16 um apart,
# and 118 ps of the path at SS, which missed by 49.4 ps at sign-off. The repair does not undo such a run, since it
# times every net that it would change without parasitics (EST-0027).
#
# What: on the worst path to each endpoint that misses setup at the slow corner, a run of buffers and inverters
# from a driver D to a cell C is a detour when the wire along the run's cells is at least eco_detour_min_saving um
# longer than the straight way from D to C, where C is a buffer or an inverter (so that its whole fanout takes the
# short way) and D is no register (whose output is weak). C's input then moves to D's net, through an inverter
# placed beside D where the run inverts, one for each such D. Buffers of the run that are left without loads are removed. A detour is taken only if
# hold through C's input keeps the delay removed at both corners with the hold margin.
#
# The delay removed is read from the path's arrivals at SS; at FF it is taken as eco_skew_stage_fast over
# eco_skew_stage_slow of that. The new nets are timed here without parasitics, like the chains of part B.

proc detour_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc detour_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a buffer or inverter of the kit with one input A and one output Y, not a clock or delay cell of ours
proc detour_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} { return buffer }
  if {[string match INV* $master]} { return inverter }
  return ""
}

# the worst path's cells from its startpoint on: a list of {driver_iterm load_iterm} pairs, one a net, where the
# driver of the first is the launching register's output (or "" for a port) and the load of the last is the endpoint
proc detour_path_nets {path} {
  set stages {}
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      # a port ends or starts the path
      if {$driver ne ""} { lappend stages [list $driver ""] }
      set driver ""
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output"} {
      set driver [list $iterm [get_property $point arrival]]
    } elseif {$driver ne ""} {
      lappend stages [list $driver [list $iterm [get_property $point arrival]]]
      set driver ""
    }
  }
  return $stages
}

set detour_inverter [[ord::get_db] findMaster $eco_detour_inverter]
if {$detour_inverter eq "NULL"} {
  error "eco detour: no master $eco_detour_inverter"
}
set detour_count 0
set detour_removed 0
set detour_changed [dict create]
set detour_inverted [dict create]
set detour_ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $skew_threshold] {
  lappend detour_ends [get_full_name [get_property $path endpoint]]
}
foreach end_name $detour_ends {
  # the path as it stands after the detours already taken
  set end [expr {[string first / $end_name] < 0 ? [get_ports $end_name] : [get_pins $end_name]}]
  set path [lindex [find_timing_paths -to $end -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] > $skew_threshold} continue
  set slack [get_property $path slack]
  set stages [detour_path_nets $path]
  # cells along the path: stage k's load is the input of cell k+1, whose output drives stage k+1
  set best ""
  set best_saving [expr {$eco_detour_min_saving * $dbu}]
  for {set i 0} {$i < [llength $stages]} {incr i} {
    lassign [lindex [lindex $stages $i] 0] driver_iterm driver_arrival
    set source [$driver_iterm getInst]
    set source_at [detour_location $source]
    set length 0
    set inverters 0
    set at $source_at
    for {set j $i} {$j < [llength $stages]} {incr j} {
      lassign [lindex [lindex $stages $j] 1] load_iterm load_arrival
      if {$load_iterm eq ""} break
      set cell [$load_iterm getInst]
      set cell_at [detour_location $cell]
      set length [expr {$length + [detour_distance $at $cell_at]}]
      set at $cell_at
      # The run between the source and this cell has only buffers and inverters, the cell is itself one, so that
      # its whole fanout takes the short way, and it is at least two stages on; a cell that a change has touched
      # already is left alone. In U19's first trial that took the path's last gate, each of select[2]'s 30 muxes
      # took an inverter of its own on the register's output.
      if {$j > $i && [detour_kind $cell] ne "" && ![[$source getMaster] isSequential]} {
        set saving [expr {$length - [detour_distance $source_at $cell_at]}]
        if {$saving > $best_saving && ![dict exists $detour_changed [$cell getName]]} {
          set best [list $i $j $inverters $driver_arrival $load_arrival]
          set best_saving $saving
        }
      }
      set kind [detour_kind $cell]
      if {$kind eq "" || [dict exists $detour_changed [$cell getName]]} break
      if {$kind eq "inverter"} { incr inverters }
    }
  }
  if {$best eq ""} continue
  lassign $best i j inverters driver_arrival load_arrival
  set driver_iterm [lindex [lindex [lindex $stages $i] 0] 0]
  set load_iterm [lindex [lindex [lindex $stages $j] 1] 0]
  set load_pin [get_pins [$load_iterm getName /]]
  set saved_slow [expr {$load_arrival - $driver_arrival - ($inverters % 2 ? $eco_detour_inverter_delay : 0)}]
  set saved_fast [expr {$saved_slow * $eco_skew_stage_fast / $eco_skew_stage_slow}]
  set hold_slow [skew_pin_slack $load_pin min slow]
  set hold_fast [skew_pin_slack $load_pin min fast]
  set what "[$load_iterm getName /] on $end_name at [skew_ps $slack] ps, [format %.0f [expr {$best_saving / $dbu}]] um\
    of detour from [$driver_iterm getName /]"
  if {$saved_slow <= 0} {
    puts "eco detour: $what kept, it saves no delay at ss"
    continue
  }
  if {$hold_slow < $saved_slow + $eco_skew_hold_margin || $hold_fast < $saved_fast + $eco_skew_hold_margin} {
    puts "eco detour: $what kept, hold there is [skew_ps $hold_slow] ps at ss and [skew_ps $hold_fast] ps at ff"
    continue
  }
  set old_net [$load_iterm getNet]
  set source_net [$driver_iterm getNet]
  $load_iterm disconnect
  if {$inverters % 2} {
    # one inverted copy of a source net serves every detour from it
    if {[dict exists $detour_inverted [$source_net getName]]} {
      set inverter_net [dict get $detour_inverted [$source_net getName]]
      incr detour_count
    } else {
      set name eco_detour_[incr detour_count]
      set inverter [odb::dbInst_create $block $detour_inverter $name]
      set inverter_net [odb::dbNet_create $block ${name}_net]
      [$inverter findITerm A] connect $source_net
      [$inverter findITerm Y] connect $inverter_net
      lassign [detour_location [$driver_iterm getInst]] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      lappend rerouted $inverter_net
      dict set detour_changed $name 1
      dict set detour_inverted [$source_net getName] $inverter_net
    }
    $load_iterm connect $inverter_net
  } else {
    $load_iterm connect $source_net
    incr detour_count
  }
  lappend rerouted $old_net $source_net
  dict set detour_changed [[$load_iterm getInst] getName] 1
  # buffers of the run left with no loads go, back towards the source
  set net $old_net
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || [detour_kind [$driver getInst]] eq ""} break
    set cell [$driver getInst]
    set next [[$cell findITerm A] getNet]
    puts "eco detour:     [$cell getName] ([[$cell getMaster] getName]) has no load left, removed"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set rerouted [lsearch -all -inline -not -exact $rerouted $net]
    lappend rerouted $next
    incr detour_removed
    set net $next
  }
  puts "eco detour: $what, [expr {$inverters % 2 ? "a new $eco_detour_inverter beside it" : "straight from it"}],\
    about [skew_ps $saved_slow] ps at ss"
}
puts "eco detour: $detour_count detours taken, $detour_removed buffers removed"
