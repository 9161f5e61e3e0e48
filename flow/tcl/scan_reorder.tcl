# Each chain is walked again with the flops of one clock leaf kept together, so that almost every link joins
# two flops on one leaf buffer. Links across leaves see the tree's skew, and at ff they took thousands of hold
# buffers when the chains followed placement alone.

# The flops of a chain in order, from its scan_in port. A link may pass through the buffers that repair put on
# a flop's output, among others that serve its functional loads, so each one is searched behind all of them.
proc chain_flops {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set visited {}
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set next NULL
    set nets [list $net]
    while {[llength $nets] && $next eq "NULL"} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend flops [$iterm getInst]
          set next [[[$iterm getInst] findITerm QN] getNet]
          break
        }
        if {[string match BUF* $master] && $pin eq "A"} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  return $flops
}

# the buffer that drives a chain's first flop, and the one that drives its scan_out port
proc port_buffer_of {block port} {
  set inst [$block findInst scan_buffer_[regsub -all {[^A-Za-z0-9]} $port _]]
  if {$inst eq "NULL"} {
    error "scan reorder: no buffer at $port"
  }
  return $inst
}

set reordered 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  if {[$block findInst scan_buffer_scan_in_${index}_] eq "NULL"} continue
  set flops [chain_flops $block "scan_in\[$index\]"]
  if {![llength $flops]} {
    error "scan reorder: chain $index has no flops"
  }

  # leaves in the order that the chain first reaches them
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]

  # a level whose stitch chose each chain's last flop, away from a synchronizer's first stage, keeps it last
  if {[info exists scan_keep_last] && $scan_keep_last} {
    set order [concat [lsearch -all -inline -not -exact $order [lindex $flops end]] [list [lindex $flops end]]]
  }

  set previous [[[port_buffer_of $block "scan_in\[$index\]"] findITerm Y] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_buffer [port_buffer_of $block "scan_out\[$index\]"]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  incr reordered
  incr chained [llength $order]
  puts "scan reorder: chain $index, [llength $order] flops on [dict size $groups] clock leaves"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "scan reorder: the chains hold $chained of $scan_flops scan flops"
}

# Buffers that served the old links drive nothing now. They go by remove_buffers, which keeps the timer's
# netlist in step, since destroying them in the database crashed the next repair. With no names it would strip
# every buffer, the clock tree too.
set removed 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend unloaded [$inst getName]
    }
  }
  if {![llength $unloaded]} break
  remove_buffers {*}$unloaded
  incr removed [llength $unloaded]
}
puts "scan reorder: $reordered chains, $removed unloaded buffers removed"
