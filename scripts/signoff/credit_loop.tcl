set check credit_loop
set limit $::env(VCQ_CREDIT_CYCLES)

proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set found [get_full_name $cell] $cell
  }
  return $found
}

# The functional data pin alone, since a scan input would lead along the chain.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D" && [get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc fanin_registers {cells} {
  set pins [data_pins $cells]
  if {![llength $pins]} {
    return {}
  }
  registers_of [get_fanin -to $pins -flat -startpoints_only]
}

# The state that releases a slot: registers of the partition in the fanin of its slot-valid registers. A register
# whose next state depends on them is loaded at the same edge as the slot is freed.
set slot_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(u_part\d+)/.*u_rx\\?[/.]slot_valid\\?\[} $name -> part]} {
    dict set slot_registers $part $name $cell
  }
}
set release {}
foreach part $parts {
  set slots {}
  if {[dict exists $slot_registers $part]} {
    set slots [dict get $slot_registers $part]
  }
  if {![dict size $slots]} {
    result 0 slots/$part "no receive-slot valid register found"
    continue
  }
  set state [dict filter [fanin_registers [dict values $slots]] script {name cell} {expr {[string first $part/ $name] == 0}}]
  dict set release $part $state
  puts "$check: note  $part: [dict size $slots] slot-valid registers, released from [dict size $state] registers"
}

# Walk back from each credit port, one register stage at a time, to the first stage loaded from that state.
foreach port [lsort [lmap port [get_ports ss*_credit] {get_full_name $port}]] {
  set stage [registers_of [get_fanin -to [get_ports $port] -flat -startpoints_only]]
  set chain {}
  set stages 0
  set owner ""
  for {set depth 1} {$depth <= $limit + 1 && [dict size $stage]} {incr depth} {
    set inside [lsort [lmap name [dict keys $stage] {expr {[regexp {^u_part\d+/} $name] ? $name : [continue]}}]]
    set shown [lindex [concat $inside [lsort [dict keys $stage]]] 0]
    lappend chain "$shown ([dict size $stage])"
    set starts [fanin_registers [dict values $stage]]
    dict for {part state} $release {
      foreach name [dict keys $starts] {
        if {[dict exists $state $name]} {
          set owner $part
          break
        }
      }
      if {$owner ne ""} {
        break
      }
    }
    if {$owner ne ""} {
      set stages $depth
      break
    }
    set stage $starts
  }
  if {$owner eq ""} {
    result 0 $port "no slot release of any partition within [expr {$limit + 1}] register stages: [join $chain {, }]"
    continue
  }
  result [expr {$stages <= $limit}] $port \
    "$stages register stages from the slot release in $owner, so the credit is sampled $stages cycles after the slot is freed (limit $limit): [join [lreverse $chain] { -> }]"
}
