read_db $::env(VCQ_ODB)

# The solver adds the power that the timer finds for a cell to the power set for it, so with the design's
# libraries read every cell would count twice, once at a default activity. One sram library of a size that the
# design does not use gives the session its units and no cell of the design.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set out $::env(VCQ_OUT)
file mkdir $out

# Cells added after the grid (repair buffers, the clock tree) have their supply pins joined only later in the
# flow, and the solver leaves out the current of a cell that it cannot reach.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "ir estimate: $loose supply pins are on no net"
}

# power table
set table [open $::env(VCQ_POWER)]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "ir estimate: $::env(VCQ_POWER) is not an instance power table"
}
set power {}
set master_sum {}
set master_count {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  dict set power [string map {\\ {}} [lindex $fields 0]] $watts
  dict incr master_count [lindex $fields 1]
  if {![dict exists $master_sum [lindex $fields 1]]} {
    dict set master_sum [lindex $fields 1] 0.0
  }
  dict set master_sum [lindex $fields 1] [expr {[dict get $master_sum [lindex $fields 1]] + $watts}]
}
close $table

# sram estimate from the sign-off configuration
set macro_watts {}
set config [open $::env(VCQ_SIGNOFF_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_watts $master [expr {$milliwatts / 1000.0}]
  }
}
close $config
if {![dict size $macro_watts]} {
  error "ir estimate: no macro_mw in $::env(VCQ_SIGNOFF_CONFIG)"
}

# Every instance takes its power from one sign-off run's table, so that two layouts are compared at the same
# power. A cell that the table lacks (a buffer of another run) takes the mean of its master in the table, and each
# sram gets the specification's estimate on top, as in sign-off.
set named 0
set by_master 0
set unknown {}
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # the table writes some hierarchical names without the escapes that the database keeps
  set key [string map {\\ {}} $name]
  if {[dict exists $power $key]} {
    set watts [dict get $power $key]
    incr named
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr by_master
  } elseif {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
    set watts 0.0
  } else {
    lappend unknown $master
    set watts 0.0
  }
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
}
if {$named == 0} {
  error "ir estimate: no instance of [$block getName] is in $::env(VCQ_POWER)"
}
if {[llength $unknown]} {
  error "ir estimate: masters with no power in the table: [lsort -unique $unknown]"
}
puts [format "ir estimate: %d instances by name, %d by the mean of their master, %.2f mW in all" $named $by_master \
  [expr {$total * 1000}]]

# sources: the feed sites of the top's straps
set sites {VDD {} VSS {}}
set sources [open $::env(VCQ_SOURCES)]
set net ""
foreach line [split [read $sources] \n] {
  if {[regexp {^(VDD|VSS) = \[} $line -> net]} continue
  if {$net ne "" && [regexp {\["M6", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend sites $net [list $x $y]
  }
}
close $sources
set supply 0.7
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![llength [dict get $sites $net]]} {
    error "ir estimate: no $net sources in $::env(VCQ_SOURCES)"
  }
  set vsrc [open $out/$net.vsrc w]
  # each source a square the width of an M6 strap
  foreach site [dict get $sites $net] {
    puts $vsrc "[join $site {, }], 0.288, $volts"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# drop per net, and the worst cell supply pins
foreach {net volts} [list VDD $supply VSS 0.0] {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  set voltages [open $out/$net.voltage.csv]
  gets $voltages
  set worst 0.0
  set where ""
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$name ($x, $y)"
    }
  }
  close $voltages
  puts [format "ir estimate: %s worst %.2f mV at %s" $net [expr {$worst * 1000}] $where]
}
