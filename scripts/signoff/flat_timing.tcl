suppress_msg 1212

set mode $::env(VCQ_MODE)
set corner $::env(VCQ_CORNER)
set out $::env(VCQ_OUT)
file mkdir $out/liberty
set check flat_timing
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

proc finish {} {
  global failures
  if {$failures} {
    puts "own checks: $failures failed"
    exit 1
  }
  puts "own checks: all passed"
  exit 0
}

# inputs
set missing {}
foreach name {VCQ_PART_NETLIST VCQ_UNIT_NETLIST VCQ_SDC} {
  if {![file readable $::env($name)]} {
    lappend missing "$name $::env($name)"
  }
}
set spefs {}
foreach name {VCQ_UNIT_SPEF VCQ_PART_SPEF} {
  if {[file readable $::env($name)]} {
    lappend spefs $::env($name)
  } elseif {$::env(VCQ_SPEF_OPTIONAL) eq "1"} {
    puts "$check: note  $name $::env($name) is missing, so wires are left out of this run"
  } else {
    lappend missing "$name $::env($name)"
  }
}
if {[llength $missing]} {
  result 0 inputs "missing [join $missing {, }]"
  finish
}

# Liberty of the corner. OpenSTA takes the condition on the clock gate's falling arc as disabling its default arc,
# so a gate held open by SE passes no rising edge and its registers go untimed. A copy without that condition is read.
foreach lib [concat $::env(VCQ_LIBS) $::env(VCQ_MACRO_LIBS)] {
  if {![file readable $lib]} {
    result 0 liberty "missing $lib"
    finish
  }
  if {[file extension $lib] ne ".gz"} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set lib $out/liberty/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty $lib
}

# both levels' netlists, the partition once
read_verilog $::env(VCQ_PART_NETLIST)
read_verilog $::env(VCQ_UNIT_NETLIST)
link_design vcq_unit
set parts [lsort [lmap cell [get_cells -filter "ref_name == vcq_part" *] {get_full_name $cell}]]
set linked [lmap part $parts {expr {[llength [get_cells -quiet $part/*]] > 0}}]
result [expr {[llength $parts] == 8 && 0 ni $linked}] hierarchy "[llength $parts] partitions linked from their netlist ([join $parts { }])"

# The partition's parasitics go under each instance and join the top's nets at the partition's pins. The top's
# file must come first, because reading one of its nets again clears what the partitions have added to it.
proc read_parasitics {} {
  global spefs parts
  foreach spef $spefs {
    if {$spef eq $::env(VCQ_UNIT_SPEF)} {
      read_spef $spef
    } else {
      foreach part $parts {
        read_spef -path $part $spef
      }
    }
  }
}
read_parasitics

# constraints of the mode, with the built tree
set ::clock_tree_built 1
uplevel #0 [list source $::env(VCQ_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The fakeram models have a typical view only, so they take twice the derate, as in the partition's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeram*]

# The SDC has asked for arrivals, so the nets keep their reduced models until the parasitics are read again.
read_parasitics

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/parasitics.rpt w]
puts $file $annotation
close $file

# A driver with no load, such as a dummy load of the tree, needs no parasitics.
set unannotated 0
set unloaded 0
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> section]} {
    continue
  }
  if {$name eq "" || $section ne ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 0
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet [get_name $net]]]}]
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  } else {
    set loads 1
  }
  if {$loads > 0} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {[llength $spefs] == 2} {
  result [expr {$unannotated == 0 && $partial == 0}] parasitics \
    "$unannotated loaded drivers without parasitics and $partial partly without, $unloaded drivers without a load left out"
}

# setup and hold
foreach {side word} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq "" || $worst > 1e20} {
    result 0 $word/$mode/$corner "no path is timed"
    continue
  }
  result [expr {$worst >= 0}] $word/$mode/$corner [format "WNS %.1f ps, TNS %.1f ps, %d endpoints failing, worst %s -> %s" \
    $worst $total $failing [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/$word.rpt
}

source [file join [file dirname [info script]] port_clocks.tcl]
if {$mode eq "func"} {
  source [file join [file dirname [info script]] reset_assertion.tcl]
}
if {$::env(VCQ_CREDIT_CHECK) eq "1"} {
  source [file join [file dirname [info script]] credit_loop.tcl]
}
finish
