read_db $::env(VCQ_BUILD)/floorplan.odb
source $::env(VCQ_SETTINGS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 and M6, whose M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram supply pins are M4 bars along the macro, so the M5 straps that cross them carry the vias
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# A row that ends at an sram halo can have the nearest strap of a net inside the halo, clear of its rails, and its
# last cells then hang on up to a whole strap pitch of rail (run P8: 5.01 mV on VDD beside the east tail SRAM and
# 4.53 mV on VSS beside the west page SRAM, the two worst points). Such a row end gets one more M5 pair, halfway
# to the first strap of that net that meets its rails, and the grid is built again.
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set halo [expr {round($sram_halo * $dbu)}]
set strap_pitch [expr {round([dict get $m5_strap -pitch] * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list $net_name [$wire xMin] [$wire xMax]]
      }
    }
  }
}

# row ends that face an sram, with the direction into the rows
set row_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {abs([$row_box xMax] + $halo - [$box xMin]) < $halo / 2} {
      dict set row_ends [$row_box xMax] -1
    }
    if {abs([$row_box xMin] - $halo - [$box xMax]) < $halo / 2} {
      dict set row_ends [$row_box xMin] 1
    }
  }
}

set added 0
dict for {end direction} $row_ends {
  set gap 0
  foreach net_name {VDD VSS} {
    set nearest ""
    foreach strap $straps {
      lassign $strap strap_net low high
      if {$strap_net ne $net_name} continue
      if {$direction > 0 && $high > $end} {
        set distance [expr {max(0, $low - $end)}]
      } elseif {$direction < 0 && $low < $end} {
        set distance [expr {max(0, $end - $high)}]
      } else {
        continue
      }
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set gap [expr {max($gap, $nearest)}]
  }
  if {2 * $gap <= $strap_pitch} continue
  set centre [expr {$end + $direction * $gap / 2}]
  set offset [expr {($centre - $core_x) / double($dbu) - ([dict get $m5_strap -width] + [dict get $m5_strap -spacing]) / 2}]
  add_pdn_stripe -grid core -layer M5 {*}[dict remove $m5_strap -offset] -offset [format %.3f $offset] -number_of_straps 1 \
    -snap_to_grid
  puts [format "pdn: M5 pair at %.3f um for the rows that end at %.3f um, %.2f um from a strap" \
    [expr {$centre / double($dbu)}] [expr {$end / double($dbu)}] [expr {$gap / double($dbu)}]]
  incr added
}
if {$added} {
  pdngen -ripup
  pdngen
}

# every supply pin on its net, and every net joined to its pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "pdn: [llength $loose] supply pins are not on their net: [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(VCQ_BUILD)/logs/pdn_$net.rpt
}

write_db $::env(VCQ_BUILD)/pdn.odb

source [file join [file dirname [info script]] power_sources.tcl]
