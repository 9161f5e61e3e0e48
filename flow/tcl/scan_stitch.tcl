read_db $::env(VCQ_BUILD)/global_place.odb
source $::env(VCQ_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_[string range [lindex $::env(VCQ_VT) 0] 0 end-2]]

# functional clock port of a net, traced back through buffers, clock gates and clock muxes
set clock_ports {}
foreach {port count first} $scan_chains {
  lappend clock_ports $port
}
array set root_of {}
proc clock_root {net depth} {
  global root_of clock_ports
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      set root [$bterm getName]
    }
  }
  if {$root eq "" && $depth < 16} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        set inputs [list [$inst findITerm CLK]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        continue
      } else {
        set inputs [$inst getITerms]
      }
      foreach input $inputs {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set found [clock_root [$input getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          set root $found
          break
        }
      }
    }
  }
  set root_of($name) $root
  return $root
}

# scan flops by clock domain, with their locations
array set domain_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net 0]}]
  if {$root eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  lappend domain_flops($root) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $unclocked]} {
  error "scan: [llength $unclocked] scan flops reach none of the clocks $clock_ports: [lrange $unclocked 0 4]"
}

# a buffer beside a port, on the port's net
proc port_buffer {block master port_name pin} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set buffer [odb::dbInst_create $block $master scan_buffer_[regsub -all {[^A-Za-z0-9]} $port_name _]]
  [$buffer findITerm $pin] connect [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# drop a tie cell whose net has no load left
proc drop_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Each domain's flops are cut into vertical strips, one a chain, and each strip is walked in bands of rows,
# east and west in turn, so that every link is short.
set band_height 4.32
set chain_report {}
foreach {port count first} $scan_chains {
  if {![info exists domain_flops($port)]} {
    error "scan: no scan flop on $port"
  }
  set flops [lsort -real -index 1 $domain_flops($port)]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set band [expr {int($y / $band_height)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $inst $band $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set order {}
    foreach flop $ordered {
      lappend order [lindex $flop 0]
    }

    # No chain may end on a synchronizer's first stage, whose output would then leave the domain. The last flop
    # that no pattern names is moved to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set named 0
      foreach pattern $scan_not_last {
        if {[string match $pattern [[lindex $order $index] getName]]} {
          set named 1
        }
      }
      if {!$named} break
    }
    if {$index >= 0 && $index < [llength $order] - 1} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set index [expr {$first + $chain}]
    set buffer [port_buffer $block $buffer_master "scan_in\[$index\]" A]
    set previous [odb::dbNet_create $block scan_entry_$index]
    [$buffer findITerm Y] connect $previous
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      set tie_net [$scan_input getNet]
      $scan_input disconnect
      drop_tie $tie_net
      $scan_input connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_link_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]]
      }
      set previous [$output getNet]
    }

    # the output port loses its constant driver
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      } else {
        error "scan: scan_out\[$index\] drives or is driven by [[$iterm getInst] getName]"
      }
    }
    set buffer [port_buffer $block $buffer_master "scan_out\[$index\]" Y]
    [$buffer findITerm A] connect $previous
    lappend chain_report [format "chain %d on %s: %d flops, first %s, last %s" $index $port [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# every scan flop on a chain
set loose {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [string match scan_tie_* [$net getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "scan: [llength $loose] scan flops left off the chains: [lrange $loose 0 4]"
}

set reports $::env(VCQ_BUILD)/reports
file mkdir $reports
set report [open $reports/scan_chains.rpt w]
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]

write_db $::env(VCQ_BUILD)/stitched.odb
