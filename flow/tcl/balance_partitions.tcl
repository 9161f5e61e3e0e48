# The tree builder puts the partitions' clock pins on a macro tree, which clocked their registers 54 to 113 ps
# before the top's registers that exchange data with them. A chain of buffers in front of each clock pin brings
# the partition's registers, at the pin's arrival plus the view's internal insertion, to the mean arrival of
# those top registers at ss.

set view [open $::env(VCQ_PART_VIEWS)/vcq_part_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} \
      $text -> tree_min tree_max]} {
  error "balance: no clock tree path on the clock pin of the slow view"
}
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
  error "balance: no time unit in the slow view"
}
set internal [expr {($tree_min + $tree_max) / 2 * [dict get {ps 1e-12 ns 1e-9} $unit]}]

proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core slow]} {
    return ""
  }
  return [dict get $found clk_core slow]
}

# The top's registers that launch into a partition or capture from it, found through the buffers and inverters
# between them. get_fanin crashed on the partitions' pins.
proc passes_through {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[[$inst getMaster] isSequential] && ![string match ICG* $master]}
}

proc partner_clock_pins {part_inst} {
  set found {}
  foreach iterm [$part_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $part_inst} continue
          set output [$other isOutputSignal]
          if {[$iterm isInputSignal] != $output} continue
          if {[is_register $inst]} {
            dict set found [$inst getName]/CLK 1
          } elseif {[passes_through $inst]} {
            foreach pin [$inst getITerms] {
              if {[$pin getSigType] eq "SIGNAL" && [$pin isOutputSignal] != $output && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lmap name [dict keys $found] {get_pins $name}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_report {}
sta::worst_slack_cmd max
foreach part [lsort -dictionary [lmap cell [get_cells u_part*] {get_full_name $cell}]] {
  # registers on other clocks, such as the bist's on the tap clock, are no partners
  set partners {}
  foreach pin [partner_clock_pins [$block findInst $part]] {
    if {[rise_arrival $pin] ne ""} {
      lappend partners $pin
    }
  }
  if {![llength $partners]} {
    error "balance: no top register exchanges data with $part"
  }
  set target 0.0
  foreach pin $partners {
    set target [expr {$target + [rise_arrival $pin]}]
  }
  set target [expr {$target / [llength $partners]}]

  # the chain stands in the spine below the clock pin
  set clock_pin [get_pins $part/clk]
  set iterm [[$block findInst $part] findITerm clk]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set start [rise_arrival $clock_pin]
  if {$start eq ""} {
    error "balance: no clk_core arrival at ss on $part/clk"
  }
  set stages 0
  while {[rise_arrival $clock_pin] + $internal < $target - $balance_step / 2 * 1e-12} {
    if {$stages == $balance_max_stages} {
      error "balance: $part still [expr {($target - [rise_arrival $clock_pin] - $internal) * 1e12}] ps early after $stages stages"
    }
    set name clock_delay_[string map {u_ ""} $part]_$stages
    insert_buffer -buffer_cell $balance_cell -load_pins [list $clock_pin] -buffer_name $name -net_name $name
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    $inst setLocation [expr {int($pin_x - $stages * 0.6 * $dbu)}] [expr {int($pin_y - 2.0 * $dbu)}]
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr stages
  }
  lappend balance_report [format "%s: %d top registers at %.1f ps, clock pin %.1f -> %.1f ps, registers at %.1f ps, %d stages" \
    $part [llength $partners] [expr {$target * 1e12}] [expr {$start * 1e12}] [expr {[rise_arrival $clock_pin] * 1e12}] \
    [expr {([rise_arrival $clock_pin] + $internal) * 1e12}] $stages]
}
foreach line $balance_report {
  puts "balance: $line"
}
