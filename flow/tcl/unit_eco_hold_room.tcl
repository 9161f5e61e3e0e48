# Hold room for clock chains (part H of the fourth ECO pass), sourced by eco.tcl as the pass's clock script
# before unit_eco_skew.tcl, which it then sources.
#
# Why: the third pass could put no chain in front of the ports' target-address registers
# (u_merge.g_port[*].target_high), whose setup misses were the worst left on U21 (-42.9 ps at SS), since hold at
# their data inputs was short of a chain's delay (u_merge.g_port[7].target_high[33]: 17.5 ps at FF against the 39
# ps that two stages and the margin need). That hold path is the short branch of the address adder: an offset
# bit through the last carry cell and the sum gate, while the setup path is the whole carry chain.
#
# What: for each register whose data input misses setup at the slow corner by no more than a chain of
# eco_skew_max_stages can mend, and whose hold there is short of that chain, the worst hold path into the input is
# walked back from the register. At the first cell input on it whose worst setup path keeps
# eco_hold_room_setup_room ps at the slow corner, a delay cell goes in front of that input alone. The input is
# timed again, and at most eco_hold_room_cells cells go on each register. The chains of unit_eco_skew.tcl then
# see the hold room. The delay cells' nets are timed here without parasitics, like the chains.

# part I first: clock buffers that share a rail and drive long wires are moved apart before any edit here
if {[info exists eco_spread_wire]} {
  source [file join [file dirname [info script]] unit_eco_clock_spread.tcl]
}

# unit_eco_skew.tcl's helpers, needed here before that file runs (it defines them again, the same)
proc skew_ps {value} { return [format %.1f $value] }
proc skew_pin_slack {pin side corner} {
  return [lindex [skew_pin_path $pin $side $corner] 0]
}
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
proc skew_db_inst {inst_name} {
  return [sta::sta_to_db_inst [get_cells $inst_name]]
}
proc skew_is_register {inst_name} {
  if {[get_cells -quiet $inst_name] eq ""} { return 0 }
  set master [[skew_db_inst $inst_name] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

set hold_room_cell [get_lib_cells $eco_hold_room_cell]
unset_dont_use $hold_room_cell
set hold_room_count 0
set hold_room_registers 0
# the misses are listed before any edit, since an edit deletes the timer's paths (a path kept across
# insert_buffer crashed the session)
set hold_room_misses {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {-1.0 * $eco_skew_threshold}]] {
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[string first / $end_name] < 0} continue
  if {![skew_is_register [file dirname $end_name]] || [get_property $end lib_pin_name] eq "SI"} continue
  lappend hold_room_misses $end_name [get_property $path slack]
}
foreach {end_name slack} $hold_room_misses {
  set end [get_pins $end_name]
  set stages [expr {int(ceil((-$slack + $eco_skew_setup_margin) / $eco_skew_stage_gain))}]
  if {$stages > $eco_skew_max_stages} continue
  set need_slow [expr {$stages * $eco_skew_stage_slow + $eco_skew_hold_margin}]
  set need_fast [expr {$stages * $eco_skew_stage_fast + $eco_skew_hold_margin}]
  set added 0
  while {1} {
    set hold_slow [skew_pin_slack $end min slow]
    set hold_fast [skew_pin_slack $end min fast]
    if {$hold_slow >= $need_slow && $hold_fast >= $need_fast} break
    if {$added >= $eco_hold_room_cells} {
      puts "eco hold room: $end_name at [skew_ps $slack] ps still has [skew_ps $hold_slow] ps at ss and\
        [skew_ps $hold_fast] ps at ff after $added cells"
      break
    }
    set corner [expr {$hold_fast - $need_fast < $hold_slow - $need_slow ? "fast" : "slow"}]
    set hold_path [lindex [find_timing_paths -to $end -path_delay min -corner $corner -group_path_count 1 \
                             -endpoint_path_count 1] 0]
    # the path's cell inputs, from the register back to the start, without the register's own input
    set inputs {}
    foreach point [get_property $hold_path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || $name eq $end_name || [get_property $pin direction] ne "input"} continue
      # no register's or clock gate's pin: a delay there would move a clock or another register's data
      set master [[skew_db_inst [file dirname $name]] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set inputs [linsert $inputs 0 $pin]
    }
    set chosen ""
    foreach pin $inputs {
      if {[skew_pin_slack $pin max slow] >= $eco_hold_room_setup_room} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      puts "eco hold room: $end_name at [skew_ps $slack] ps, no input on its hold path at [skew_ps $hold_fast] ps\
        has $eco_hold_room_setup_room ps of setup"
      break
    }
    set inst [skew_db_inst [file dirname [get_full_name $chosen]]]
    lassign [$inst getLocation] x y
    set name eco_hold_room_[incr hold_room_count]
    insert_buffer -buffer_cell $eco_hold_room_cell -load_pins [list [get_full_name $chosen]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr added
    puts "eco hold room: $end_name at [skew_ps $slack] ps needs [skew_ps $need_slow] ps at ss and [skew_ps $need_fast]\
      ps at ff for $stages stages, had [skew_ps $hold_slow] and [skew_ps $hold_fast]: one $eco_hold_room_cell in front\
      of [get_full_name $chosen]"
  }
  if {$added > 0} { incr hold_room_registers }
}
set_dont_use $hold_room_cell
puts "eco hold room: $hold_room_count delay cells in front of $hold_room_registers registers' hold paths"

source [file join [file dirname [info script]] unit_eco_skew.tcl]
