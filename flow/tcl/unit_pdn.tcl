read_db $::env(VCQ_BUILD)/floorplan.odb
source $::env(VCQ_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps, and the M8 and M9 meshes over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the cuts above M6 closer than the deck allows. V6 and V7 need 45 nm between cuts, which a 78 nm
# pitch gives, and V8 passes the gds check at 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# feed pins of the partition: one column of boxes per top strap, VDD and VSS on the same pitch
set part_master [[ord::get_db] findMaster vcq_part]
foreach net {VDD VSS} {
  set columns {}
  foreach mpin [[$part_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  dict set feed_columns $net [lsort -real -unique $columns]
}
set vdd_columns [dict get $feed_columns VDD]
set feed_pitch [expr {[lindex $vdd_columns 1] - [lindex $vdd_columns 0]}]
set vdd_offset [lindex $vdd_columns 0]
set vss_offset [lindex [dict get $feed_columns VSS] 0]
if {$vss_offset < $vdd_offset} {
  set vss_offset [expr {$vss_offset + $feed_pitch}]
}
puts [format "pdn: feed straps every %.3f um, VDD at %.3f and VSS at %.3f um from the partition's west edge" $feed_pitch $vdd_offset $vss_offset]

# straps over each partition, on its feed columns
# The halo also cuts the spine's M5 straps below each partition. With the full halo there, the VSS straps ended at
# 64.8 um, below the top row's VSS rail at 65.34 um, which reached the grid only in the channels and dropped 470 mV
# (run U6). Half a micron below the partitions lets the straps reach it.
define_pdn_grid -name partition -macro -cells vcq_part -voltage_domains CORE \
  -halo [list $partition_halo $partition_pdn_halo_south $partition_halo $partition_halo]
add_pdn_stripe -grid partition -layer $feed_layer -width $feed_width -pitch $feed_pitch -offset $vdd_offset \
  -spacing [expr {$vss_offset - $vdd_offset - $feed_width}] -starts_with POWER
add_pdn_connect -grid partition -layers [list M6 $feed_layer] -cut_pitch 0.078
add_pdn_connect -grid partition -layers [list $feed_layer M8] -cut_pitch 0.078

pdngen

# every feed pin of every partition takes a via; vias are looked up by net and centre column
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      dict lappend vias "$net [expr {([$shape xMin] + [$shape xMax]) / 20}]" [list [$shape yMin] [$shape yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vcq_part"} continue
  lassign [$inst getLocation] origin_x origin_y
  set missing 0
  foreach net {VDD VSS} {
    foreach mpin [[$part_master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        set key "$net [expr {($origin_x * 2 + [$box xMin] + [$box xMax]) / 20}]"
        set ly [expr {$origin_y + [$box yMin]}]
        set uy [expr {$origin_y + [$box yMax]}]
        set found 0
        if {[dict exists $vias $key]} {
          foreach span [dict get $vias $key] {
            if {[lindex $span 0] < $uy && [lindex $span 1] > $ly} {
              set found 1
              break
            }
          }
        }
        incr missing [expr {!$found}]
      }
    }
  }
  if {$missing} {
    error "pdn: $missing feed pins of [$inst getName] have no via"
  }
}

# every rail of the spine takes a via stack from each strap that crosses it, as many as the best-joined rail of its net
foreach net {VDD VSS} {
  set stacks [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict incr stacks [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
  set most [tcl::mathfunc::max {*}[dict values $stacks]]
  dict for {y count} $stacks {
    if {$count < $most * 0.9} {
      error [format "pdn: the %s rail at y = %.3f um takes %d via stacks, against %d on the best-joined rail" \
        $net [expr {$y / double($dbu)}] $count $most]
    }
  }
  puts "pdn: [dict size $stacks] $net rails, each joined by at least [expr {int(ceil($most * 0.9))}] via stacks"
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
