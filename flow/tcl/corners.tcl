source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# setup at ss, hold at ff; the srams have one typical view, read at both
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt $::env(VCQ_VT) {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${issue}.lib*]
    }
  }
  foreach macro $::env(VCQ_MACROS) {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(VCQ_PART_VIEWS)]} {
    read_liberty -corner $corner $::env(VCQ_PART_VIEWS)/vcq_part_$corner.lib
  }
}

# Hold repair takes the cells that a level's settings free for it, and not those that they bar. The tool's own
# -libraries option did not change the buffer it chose.
#
# With hold_scan_last, the functional paths are repaired first and the scan paths after them. The repair puts a
# hold cell at the first driver of the path whose loads miss hold and takes the best setup slack among those
# loads as its room, so a scan path's need, met where the flop's output also feeds logic, delayed that logic too:
# in run U9 three HB4xp67 (244 ps) on an assembler's header register, ahead of both its next scan flop and the
# fetch arbitration, made the worst setup path (-222.9 ps). Repaired last, a scan path's loads are the only ones
# that still miss at that driver, so its cells go on the branch to SI alone.
proc repair_hold {args} {
  global hold_barred hold_cells hold_scan_last
  if {[info exists hold_barred]} {
    set_dont_use [get_lib_cells $hold_barred]
  }
  if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  if {[info exists hold_scan_last] && $hold_scan_last} {
    set scan_pins [scan_data_pins]
    puts "repair_hold: functional paths first, then the scan paths into [llength $scan_pins] SI pins"
    set_false_path -hold -to $scan_pins
    repair_timing -hold {*}$args
    unset_path_exceptions -hold -to $scan_pins
  }
  repair_timing -hold {*}$args
  if {[info exists hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
  }
  if {[info exists hold_barred]} {
    unset_dont_use [get_lib_cells $hold_barred]
  }
}

# the scan data input of every scan flop
proc scan_data_pins {} {
  set pins {}
  foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A chain of hold cells that ends at a register's data pin is moved beside the register, so that the wire is
# driven by the cell ahead of the chain and not by a weak hold cell. The repair left them near the driver, where
# an HB4xp67 drove 5.7 fF at 102.5 ps into a sub-stream edge register (run U8, the clock stage).
proc place_hold_cells {} {
  global hold_cells_at_registers
  if {![info exists hold_cells_at_registers] || !$hold_cells_at_registers} {
    return 0
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set loads [single_load $inst]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
    set register [[lindex $loads 0] getInst]
    set chain [list $inst]
    while 1 {
      set driver [[[[lindex $chain end] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      if {[llength [single_load [$driver getInst]]] != 1} break
      lappend chain [$driver getInst]
    }
    lassign [$register getLocation] x y
    foreach cell $chain {
      $cell setLocation $x $y
      incr moved
    }
  }
  return $moved
}

proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
