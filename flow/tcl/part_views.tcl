read_db $::env(VCQ_VIEWS_DB)
source $::env(VCQ_SETTINGS)

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output, which hides
# hold misses at the top.
set corner $::env(VCQ_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt $::env(VCQ_VT) {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${issue}.lib*]
  }
}
foreach macro $::env(VCQ_MACROS) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
# a routed database brings its tree and its extracted parasitics
set routed [info exists ::env(VCQ_VIEWS_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VCQ_SDC)

# The top applies its own derates to the model's arcs, so they are left out here. The flow's constraints put
# no driving cell on the clock port, which write_timing_model would count into every arc.
unset_timing_derate

if {$routed} {
  read_spef $::env(VCQ_VIEWS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

file mkdir $::env(VCQ_VIEWS)
write_timing_model -library_name vcq_part_$corner -cell_name vcq_part $::env(VCQ_VIEWS)/vcq_part_$corner.lib

# The mean clock arrival at the registers, from which the partition's port budgets count, is what the top's tree
# aligns with its own registers. The model gives only the fastest and slowest tree paths. Ideal before the tree.
set latency [open $::env(VCQ_VIEWS)/vcq_part_latency_$corner.txt w]
puts $latency [format "%.2f ps" [mean_clock_arrival clk_core]]
close $latency

if {$corner ne "slow"} {
  exit
}

# The supply pins of the abstract are the feed sites, one box for each via that a top strap makes. The solver
# of the top then draws the partition's current at those sites, as the partition's own analysis feeds it,
# and not at the middle of each M6 strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sources [open $::env(VCQ_BUILD)/power_sources.toml]
set text [read $sources]
close $sources
foreach net {VDD VSS} {
  if {![regexp [format {\n%s = \[(.*?)\n\]} $net] $text -> list]} {
    error "views: no feed sites of $net in power_sources.toml"
  }
  set sites [regexp -all -inline {\["M6", ([0-9.]+), ([0-9.]+)\]} $list]
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {round($feed_width * $dbu / 2)}]
  set count 0
  foreach {match x y} $sites {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach strap $straps {
      lassign $strap lx ly ux uy
      if {$y >= $ly && $y <= $uy && $x >= $lx && $x <= $ux} {
        odb::dbBox_create $bpin [$tech findLayer M6] [expr {max($x - $half, $lx)}] $ly [expr {min($x + $half, $ux)}] $uy
        incr count
        break
      }
    }
  }
  $bpin setPlacementStatus FIRM
  if {$count != [llength $sites] / 3} {
    error "views: [expr {[llength $sites] / 3 - $count}] feed sites of $net lie on no M6 pin"
  }
  puts "views: $count feed pins on $net"
}

write_abstract_lef -bloat_occupied_layers $::env(VCQ_VIEWS)/vcq_part.lef
