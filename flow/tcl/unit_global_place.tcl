read_db $::env(VCQ_BUILD)/pdn.odb
source $::env(VCQ_SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]
read_liberty $::env(VCQ_PART_VIEWS)/vcq_part_slow.lib
source [file join [file dirname [info script]] unit_constraints.tcl]

# clock nets are estimated on M5, where the tree will be routed, not at the platform's average
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(VCQ_DONT_USE)

# constants: one tie cell for each load, placed beside it
set tie_vt [string range [lindex $::env(VCQ_VT) 0] 0 end-2]
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$tie_vt/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_vt/H]

remove_buffers
buffer_ports

# cells first with the pins held, then the pins reordered within their groups to face their cells
global_placement -skip_io -density $place_density -pad_left $place_pad -pad_right $place_pad
source [file join [file dirname [info script]] unit_pins.tcl]

# Each request stage is moved under its partition's request pins and held there while the rest is placed, and
# each relay stage halfway from there to the middle of the spine. The partition leaves 355.6 ps outside for
# rq_valid into the entry gates and for the port ready flop to rq_ready. Left to the placer, the outer stages
# sat 350 to 400 um from their partitions (run U11), and the relays' flops were strewn along the whole way, up
# to 830 um apart (run U13a).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[[$block findInst u_part3] getBBox] xMax] + [[[$block findInst u_part4] getBBox] xMin]) / 2}]
set held_cells {}

proc hold_cluster {prefix centre half_width} {
  upvar block block dbu dbu held_cells held_cells
  set cells {}
  set cell_xs {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend cells $inst
      lappend cell_xs [lindex [$inst getLocation] 0]
    }
  }
  if {[llength $cells] == 0} {
    error "no cells of $prefix"
  }
  set cell_xs [lsort -integer $cell_xs]
  set shift [expr {$centre - [lindex $cell_xs [expr {[llength $cell_xs] / 2}]]}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x + $shift, $centre - $half_width), $centre + $half_width - [[$inst getMaster] getWidth])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts [format "%s: %d cells held about x = %.1f um" $prefix [llength $cells] [expr {$centre / double($dbu)}]]
  lappend held_cells {*}$cells
}

for {set p 0} {$p < 8} {incr p} {
  set pin_xs {}
  foreach iterm [[$block findInst u_part$p] getITerms] {
    if {[string match rq_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_xs $x
      }
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  set pin_centre [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]
  set pin_half [expr {([lindex $pin_xs end] - [lindex $pin_xs 0]) / 2 + round(20.0 * $dbu)}]
  hold_cluster "g_spine\[$p\].u_rq_stage." $pin_centre $pin_half
  # the outer partitions, whose requests pass a relay
  if {$p < 2 || $p > 5} {
    hold_cluster "g_spine\[$p\].g_relay.u_rq_relay." [expr {($pin_centre + $middle) / 2}] [expr {round(30.0 * $dbu)}]
  }
}

global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_wns
report_tns
write_db $::env(VCQ_BUILD)/global_place.odb
