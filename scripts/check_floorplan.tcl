read_db $::env(VCQ_ODB)
source $::env(VCQ_SETTINGS)

# targets of the partition floorplan
set target_utilization 0.53
set utilization_band {0.50 0.56}
set target_aspect_ratio {1.15 1.25}
set target_channel 14.0
set target_halo 2.0
set target_row {
  u_tail0 R0
  u_page0 MY
  u_page1 R0
  u_tail1 MY
}
set target_top_layer M6
set target_pin_layers {M3 M5}
set target_supply_pin_layer M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# settings against the targets
result [expr {$core_utilization == $target_utilization}] settings_utilization "core_utilization $core_utilization"
result [expr {$pin_channel_width >= $target_channel}] settings_channel "pin_channel_width $pin_channel_width um"
result [expr {$sram_halo >= $target_halo}] settings_halo "sram_halo $sram_halo um"
result [expr {$sram_row eq $target_row}] settings_row "sram_row [join $sram_row]"
result [expr {[lindex [split $signal_layers -] end] eq $target_top_layer && [lindex [split $clock_layers -] end] eq $target_top_layer}] \
  settings_layers "signal $signal_layers, clock $clock_layers"
result [expr {$pin_layer in $target_pin_layers}] settings_pin_layer "pin_layer $pin_layer"

# utilization of the core by cells, taps and srams
set used 0.0
set srams {}
set sequential {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend sequential $inst
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$used / ($core_width * $core_height)}]
result [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
  utilization [format "%.1f%% of a %.2f x %.2f um core" [expr {100 * $utilization}] $core_width $core_height]
result [expr {$taps > 0}] taps "$taps tap and end cap cells"

# sram row on the north edge, in order, unrotated, pins towards the channels
set row_width [expr {3 * $target_channel + 4 * $target_halo}]
set placed {}
foreach {prefix orientation} $target_row {
  set found {}
  foreach inst $srams {
    if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 sram_$prefix "[llength $found] srams under $prefix"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set row_width [expr {$row_width + [um [$box getDX]]}]
  lappend placed $prefix $box
  result [expr {[$inst getOrient] eq $orientation}] sram_${prefix}_orientation "[$inst getOrient], wanted $orientation"
  set gap [um [expr {[$core yMax] - [$box yMax]}]]
  result [expr {$gap >= 0 && $gap < 0.27}] sram_${prefix}_north [format "%.3f um below the core's north edge" $gap]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] sram_${prefix}_fixed [$inst getPlacementStatus]

  # keep-out: no row within the halo
  set lx [expr {[$box xMin] - round($target_halo * $dbu)}]
  set ly [expr {[$box yMin] - round($target_halo * $dbu)}]
  set ux [expr {[$box xMax] + round($target_halo * $dbu)}]
  set uy [expr {[$box yMax] + round($target_halo * $dbu)}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] sram_${prefix}_halo "$intruders rows within $target_halo um"
}
if {[llength $placed] == 8} {
  lassign $placed - tail0 - page0 - page1 - tail1
  set west [um [expr {[$tail0 xMin] - [$core xMin]}]]
  set centre [um [expr {[$page1 xMin] - [$page0 xMax]}]]
  set east [um [expr {[$core xMax] - [$tail1 xMax]}]]
  set channels [list [expr {$west - $target_halo}] [expr {$centre - 2 * $target_halo}] [expr {$east - $target_halo}]]
  result [expr {[tcl::mathfunc::min {*}$channels] >= $target_channel}] channels \
    [format "west %.2f, centre %.2f, east %.2f um clear of halos" {*}$channels]
  result [expr {[$tail0 xMax] <= [$page0 xMin] && [$page0 xMax] <= [$page1 xMin] && [$page1 xMax] <= [$tail1 xMin]}] \
    sram_order "tail0, page0, page1, tail1 from west to east"
}
set aspect [expr {$core_width / $core_height}]
set at_floor [expr {$core_width < $row_width + 0.1}]
result [expr {($aspect >= [lindex $target_aspect_ratio 0] && $aspect <= [lindex $target_aspect_ratio 1]) || ($at_floor && $aspect > 1.0)}] \
  aspect_ratio [format "%.3f, sram row %.2f um of %.2f" $aspect $row_width $core_width]

# signal pins on the south edge, supply pins on M6
set off_edge {}
set wrong_layer {}
set supply_pins 0
set supply_wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne $target_supply_pin_layer} {
          lappend supply_wrong "$name on $layer"
        }
      } else {
        if {[$box yMin] != [$die yMin]} {
          lappend off_edge $name
        }
        if {$layer ni $target_pin_layers} {
          lappend wrong_layer "$name on $layer"
        }
      }
    }
  }
}
result [expr {![llength $off_edge]}] pins_south "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
result [expr {![llength $wrong_layer]}] pins_layer "[llength $wrong_layer] signal pins off [join $target_pin_layers /] [lrange $wrong_layer 0 4]"
result [expr {$supply_pins > 0 && ![llength $supply_wrong]}] supply_pins "$supply_pins shapes, [llength $supply_wrong] off $target_supply_pin_layer"

# interfaces in their own stretches of the edge, the stream about the middle
set spans {}
foreach {group patterns} $pin_groups {
  set xs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    result 0 pins_$group "no pins"
    continue
  }
  lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered 1
for {set i 1} {$i < [llength $spans]} {incr i} {
  if {[lindex $spans $i 1] <= [lindex $spans [expr {$i - 1}] 2]} {
    set ordered 0
  }
}
result $ordered pin_groups "[join [lmap span $spans {lindex $span 0}] {, }] apart and in order from west to east"
foreach span $spans {
  lassign $span group lx ux
  if {$group ne $centred_pin_group} continue
  set offset [expr {abs(($lx + $ux) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  result [expr {$offset < 0.1}] pins_centred [format "%s centre %.1f%% of the width from the middle" $group [expr {100 * $offset}]]
}

# routing layers
set max_layer [$block getMaxRoutingLayer]
set top_layer [[ord::get_db_tech] findLayer $target_top_layer]
result [expr {$max_layer > 0 && $max_layer == [$top_layer getRoutingLevel]}] routing_layers "top routing level $max_layer, $target_top_layer is [$top_layer getRoutingLevel]"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {![$wire isVia] && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
result [expr {![llength $high]}] supply_layers "[llength $high] supply shapes above $target_top_layer"

# every register a scan flop, enabled from scan_en
set plain {}
set loose {}
foreach inst $sequential {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    lappend plain "[$inst getName] ($master)"
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && [$net getName] ne "scan_en" && $depth < 12} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [$net getName] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
result [expr {![llength $plain]}] scan_flops "[llength $sequential] registers, [llength $plain] without scan [lrange $plain 0 4]"
result [expr {![llength $loose]}] scan_enable "[llength $loose] scan flops not enabled from scan_en [lrange $loose 0 4]"

# chains: each scan_in through its flops to its scan_out, every scan flop on one of them
set target_chains 4
set chained 0
set lengths {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  for {set step 0} {$net ne "NULL" && $step < 20000} {incr step} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
      set ended 1
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        incr length
        break
      }
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {!$ended} {
    lappend broken $chain
  }
  lappend lengths $length
  incr chained $length
}
set scan_count [llength [lsearch -all -glob [lmap inst $sequential {[$inst getMaster] getName}] SDFH*]]
result [expr {![llength $broken] && $chained == $scan_count}] scan_chains \
  "chains of [join $lengths {, }] flops, $chained of $scan_count scan flops, broken: [expr {[llength $broken] ? $broken : "none"}]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
