set check port_clocks

# clock arrival at every register, midway between early and late, as the SDC's port budgets take it
set arrival {}
set level_of {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set level unit
    foreach part $parts {
      if {[string first $part/ $name] == 0} {
        set level $part
      }
    }
    dict set arrival $clock $name [expr {1e12 * [lindex [dict values $corners] 0]}]
    dict set level_of $name $level
  }
}

# Registers on the unit's port paths, counted against the mean over every register of their clock, which is
# where this session's port budgets start.
set port_registers {}
set inputs {}
set outputs {}
set top_pins [[sta::top_instance] pin_iterator]
while {[$top_pins has_next]} {
  set pin [$top_pins next]
  if {[sta::pin_direction $pin] eq "input" && ![sta::is_clock_src $pin]} {
    lappend inputs $pin
  } elseif {[sta::pin_direction $pin] eq "output"} {
    lappend outputs $pin
  }
}
$top_pins finish
foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 10000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set port_registers unit [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set timed {}
foreach end [find_timing_paths -path_delay max -to $outputs -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
    lappend timed [$end pin]
  }
}
if {[llength $timed]} {
  foreach pin [get_fanin -to $timed -flat -startpoints_only] {
    dict set port_registers unit [get_full_name $pin] 1
  }
}

# registers on each partition's port paths, counted against the mean over that partition's registers
foreach part $parts {
  set inward [get_pins -quiet -filter "direction == input" $part/*]
  set outward [get_pins -quiet -filter "direction == output" $part/*]
  if {[llength $inward]} {
    foreach end [find_timing_paths -path_delay max -through $inward -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [[$end target_clk_path] pin]]
      if {![$end is_path_delay] && [$end is_check] && [string first $part/ $name] == 0} {
        dict set port_registers $part $name 1
      }
    }
  }
  if {[llength $outward]} {
    foreach pin [get_fanin -to $outward -flat -startpoints_only] {
      set name [get_full_name $pin]
      if {[string first $part/ $name] == 0} {
        dict set port_registers $part $name 1
      }
    }
  }
}

# insertion and skew by clock and level
set table [open $out/port_clocks.tsv w]
puts $table "level\tclock\tregister clock pin\tarrival ps\toff the mean ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrival $name]} {
    continue
  }
  set times [dict get $arrival $name]
  set bar [expr {max(0.05 * [get_property $clock period], 30.0)}]
  set flat_mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  puts [format "$check: note  %s/%s/%s: %d registers, insertion mean %.1f, min %.1f, max %.1f ps" $name $mode $corner \
    [dict size $times] $flat_mean [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
  foreach level [concat unit $parts] {
    if {![dict exists $port_registers $level]} {
      continue
    }
    set own [dict filter $times script {pin time} {expr {[dict get $level_of $pin] eq $level}}]
    set own_mean [expr {[dict size $own] ? [tcl::mathop::+ {*}[dict values $own]] / [dict size $own] : 0.0}]
    set mean [expr {$level eq "unit" ? $flat_mean : $own_mean}]
    set at_ports {}
    foreach pin [dict keys [dict get $port_registers $level]] {
      if {[dict exists $times $pin]} {
        dict set at_ports $pin [dict get $times $pin]
      }
    }
    if {![dict size $at_ports]} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    dict for {pin time} $at_ports {
      set off [expr {abs($time - $mean)}]
      puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $level $name $pin $time [expr {$time - $mean}]]
      if {$off > $bar} {
        incr over
      }
      if {$off >= $worst} {
        set worst $off
        set worst_pin $pin
      }
    }
    set values [dict values $at_ports]
    set basis [expr {$level eq "unit" ? [format "all registers %.1f ps (the top's own %.1f ps)" $mean $own_mean] \
      : [format "the partition's registers %.1f ps" $mean]}]
    result [expr {$over == 0}] $level/$name/$mode/$corner [format \
      "%d port registers at %.1f to %.1f ps, mean of %s, worst %.1f ps off (%s), limit %.1f ps, %d over" \
      [dict size $at_ports] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $basis $worst $worst_pin $bar $over]
  }
}
close $table
set found [tcl::mathop::+ 0 {*}[lmap level [dict keys $port_registers] {dict size [dict get $port_registers $level]}]]
result [expr {$found > 0}] port_registers/$mode/$corner "$found register clock pins on port paths, listed in port_clocks.tsv"
