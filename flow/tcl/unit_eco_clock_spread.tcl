# Clock buffers kept off each other's rails (part I of the fourth ECO pass), sourced by unit_eco_hold_room.tcl
# before its own edits.
#
# Why: the worst point of the top's IR maps at virus power (U19 and U22: VDD 8.08 mV against the 8.4 mV that
# the level may take, VSS 6.24 mV) is two BUFx12 of the core trunk stacked in two rows at (838.0, 36.7) and
# (838.0, 37.0): clk_core_trunk_l1_4_1, a repeater of the first split, and clk_core_trunk_l3_4_1, the tap under
# partition 4. Both switch every cycle into about 90 and 150 um of wire and share the rail between their rows.
# The drop falls to about 5.7 mV 2 um to the side and to 4.4 mV 8 um away (U22's solution), so most of the peak
# is their own current on that rail. The clock stage puts the trunk's odd levels in one row pair, and a level-3
# tap lands on a level-1 repeater where their x meet; the next points of the map are of the same kind (a root
# of the middle's tree beside three lane-clock buffers at (604, 37.8), VSS 5.99 mV; a group root stacked on a
# leaf buffer at (816, 41.6), VDD 6.92 mV; the root of gates4's tree under a middle root at (841, 43.5), VDD
# 7.57 mV).
#
# What: two clock buffers share a rail when they overlap in x in adjacent rows, or abut in one row. Where such a
# pair together drives at least eco_spread_wire um of wire (the half perimeter of each output net), the one with
# the longer wire, a root or a trunk stage, is moved eco_spread_distance um along its row towards the middle of
# its net's pins, so that its wire does not grow. A buffer is moved once. eco.tcl's legalization places it on
# free sites there, with every unchanged cell locked, and routes its nets again.

proc spread_centre_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
proc spread_centre_y {box} { return [expr {([$box yMin] + [$box yMax]) / 2}] }

proc spread_wire_um {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    # a pin's own shapes where it has them (a partition's clock pin lies far from its block's centre)
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [spread_centre_x $box]
      set y [spread_centre_y $box]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [spread_centre_x $box]
    lappend ys [spread_centre_y $box]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# the pins' mean x of a buffer's input and output nets, in dbu
proc spread_pin_middle {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      incr sum [spread_centre_x [[$other getInst] getBBox]]
      incr count
    }
  }
  if {$count == 0} { return [spread_centre_x [$inst getBBox]] }
  return [expr {$sum / $count}]
}

proc spread_clock_buffers {block wire_limit distance} {
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    lappend buffers [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] [spread_wire_um $net $dbu]]
  }
  set buffers [lsort -integer -index 1 $buffers]
  set abut [expr {round(0.3 * $dbu)}]
  set pairs {}
  set count [llength $buffers]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $buffers $i] a ax0 ay0 ax1 ay1 awire
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $buffers $j] b bx0 by0 bx1 by1 bwire
      if {$bx0 > $ax1 + $abut} break
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {$gap_y > 0 || $gap_x > $abut} continue
      if {$awire + $bwire < $wire_limit} continue
      lappend pairs [list [expr {$awire + $bwire}] $a $awire $b $bwire]
    }
  }
  set moved [dict create]
  foreach pair [lsort -real -decreasing -index 0 $pairs] {
    lassign $pair wire a awire b bwire
    if {[dict exists $moved [$a getName]] || [dict exists $moved [$b getName]]} continue
    lassign [expr {$awire >= $bwire ? [list $a $b] : [list $b $a]}] inst other
    lassign [$inst getLocation] x y
    set middle [spread_pin_middle $inst]
    set step [expr {round($distance * $dbu) * ($middle >= [spread_centre_x [$inst getBBox]] ? 1 : -1)}]
    $inst setLocation [expr {$x + $step}] $y
    dict set moved [$inst getName] 1
    puts [format "eco: %s (%s) and %s drive %.0f um of wire from one rail at (%.1f, %.1f); %s moved %.1f um" \
            [$inst getName] [[$inst getMaster] getName] [$other getName] $wire [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [$inst getName] [expr {$step / double($dbu)}]]
  }
  return [dict size $moved]
}

puts "eco: [spread_clock_buffers $block $eco_spread_wire $eco_spread_distance] clock buffers moved off a shared rail"
