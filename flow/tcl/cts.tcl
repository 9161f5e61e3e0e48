read_db $::env(VCQ_BUILD)/placed.odb
source $::env(VCQ_SETTINGS)
source $::env(VCQ_CLOSURE)
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(VCQ_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(VCQ_DONT_USE)

# The tree builder would give the srams a macro tree of their own, clocked well ahead of the registers that
# they talk to. Their clock pins are taken off the net here and hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(VCQ_MACROS)} continue
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# clock cells apart on the rails, for the legalization after the tree
set_placement_padding -masters [concat $clock_buffers $clock_gate_masters] -left $clock_cell_pad \
  -right $clock_cell_pad

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# a net reached from the root through buffers alone, with no clock gate on the way
proc ungated {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# each sram joins the ungated leaf net whose buffer lies nearest its clock pin
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  if {![ungated $net [lindex $sram_clocks 1]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
foreach {pin root_name} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "cts: [[$pin getInst] getName] on %s, %.1f um from its driver" [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

source [file join [file dirname [info script]] cts_repair.tcl]
