set check slvt_share
set limit $::env(VCQ_SLVT_PCT)
set failures 0

proc result {ok name detail} {
  global check failures
  if {$ok} {
    puts "$check: pass  $name: $detail"
  } else {
    puts "$check: FAIL  $name: $detail"
    incr failures
  }
}

# Every instance of a netlist by master. A master that the kit builds in a Vt flavour carries it as the
# suffix R, L or SL. Anything else is a macro or a partition.
proc census {path} {
  set counts {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
      if {$master ni {module input output inout wire assign}} {
        dict incr counts $master
      }
    }
  }
  close $file
  return $counts
}

# Tie cells have a signal pin, so they stay in the final netlist and are counted, each in the one flavour that
# it was built in. Taps, fill and decap have none and are left out of the final netlist. Should a netlist hold
# them, they are counted too, because they also carry a flavour. The share without tie and physical cells is
# held to the same limit, so that neither way of counting can hide a miss.
proc tally {counts {copies 1}} {
  set tally [dict create cells 0 slvt 0 logic 0 logic_slvt 0 macros 0]
  dict for {master count} $counts {
    set count [expr {$count * $copies}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr tally macros $count
      continue
    }
    set slvt [expr {$flavour eq "SL" ? $count : 0}]
    dict incr tally cells $count
    dict incr tally slvt $slvt
    if {![regexp {^(TIEHI|TIELO|TAPCELL|FILLER|DECAP)} $master]} {
      dict incr tally logic $count
      dict incr tally logic_slvt $slvt
    }
  }
  return $tally
}

proc judge {name tally} {
  global limit
  set cells [dict get $tally cells]
  set logic [dict get $tally logic]
  if {!$cells || !$logic} {
    result 0 $name "no standard cell counted"
    return
  }
  set share [expr {100.0 * [dict get $tally slvt] / $cells}]
  set logic_share [expr {100.0 * [dict get $tally logic_slvt] / $logic}]
  result [expr {$share <= $limit && $logic_share <= $limit}] $name [format \
    "%.2f%% SLVT (%d of %d cells), %.2f%% without tie and physical cells (%d of %d), limit %g%%, %d macro instances not counted" \
    $share [dict get $tally slvt] $cells $logic_share [dict get $tally logic_slvt] $logic $limit [dict get $tally macros]]
}

foreach name {VCQ_PART_NETLIST VCQ_UNIT_NETLIST} {
  if {![file readable $::env($name)]} {
    result 0 inputs "missing $name $::env($name)"
    puts "own checks: 1 failed"
    exit 1
  }
}

set part [census $::env(VCQ_PART_NETLIST)]
set unit [census $::env(VCQ_UNIT_NETLIST)]
set copies [expr {[dict exists $unit vcq_part] ? [dict get $unit vcq_part] : 0}]
result [expr {$copies == 8}] partitions "$copies instances of vcq_part in the top's netlist"

judge vcq_part [tally $part]
judge vcq_unit_own [tally $unit]

# the unit: every partition copy and the top's own cells
set whole [tally $part $copies]
dict for {key value} [tally $unit] {
  dict incr whole $key $value
}
dict incr whole macros -$copies
judge vcq_unit_whole $whole

if {$failures} {
  puts "own checks: $failures failed"
  exit 1
}
puts "own checks: all passed"
