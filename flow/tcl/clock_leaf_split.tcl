# A leaf of the tree whose clock pins are over the slew limit gets a second driver of its own kind on the same
# input, which takes the loads farther from the first, or an sram alone. The moved pins keep their arrival
# within a few ps, where a buffer in series would have added its delay to them.
#
# A level may name more buffers by clock_leaf_patterns: the repair's wire buffers end up on clock nets too, and
# one of them drove the TAP's falling-edge TDO flop at 205 ps at TT (run U9). Such a buffer counts as a leaf only
# when it drives a register's clock pin.
proc split_clock_leaves {limit} {
  global clock_leaf_patterns
  set patterns [expr {[info exists clock_leaf_patterns] ? $clock_leaf_patterns : {clkbuf*}}]
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set worst 0.0
    set clocks_register [string match clkbuf* $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_register 1
      }
    }
    if {!$clocks_register || $worst <= $limit || [llength $loads] < 2} continue
    lassign [$inst getLocation] dx dy
    set srams {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend srams $iterm
      }
    }
    if {[llength $srams] && [llength $srams] < [llength $loads]} {
      set moved $srams
    } else {
      set ranked [lsort -real -index 0 [lmap iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
      }]]
      set moved [lmap pair [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $pair 1}]
    }
    # numbered, since a leaf may be split again in a later round or a later stage
    set suffix _split[incr ::clock_leaf_splits]
    while {[$block findInst [$inst getName]$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {
      set suffix _split[incr ::clock_leaf_splits]
    }
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
    set clone_net [odb::dbNet_create $block [$net getName]$suffix]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      # the database refuses to move a pin of a dont-touch cell, such as a balanced tree buffer (ODB-0370)
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $clone_net
      $load setDoNotTouch $kept
    }
    $clone setDoNotTouch [$inst isDoNotTouch]

    # With clock_leaf_gate_copy, a leaf that is a clock gate's only load takes a copy of the gate with it, so that
    # each gate keeps one load beside it. Split below the gate, the two leaves pulled the gated net apart (run
    # U11e: an ICGx1 driving two leaves 74 um apart, 23.1 fF at 359 ps, under the worst setup path).
    global clock_leaf_gate_copy
    set gate NULL
    set input [[$inst findITerm A] getNet]
    set source [$input getFirstOutput]
    if {[info exists clock_leaf_gate_copy] && $clock_leaf_gate_copy && $source ne "NULL" &&
        [string match ICG* [[[$source getInst] getMaster] getName]]} {
      set gate_loads 0
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          incr gate_loads
        }
      }
      # the clone is on the gated net already
      if {$gate_loads == 2} {
        set gate [$source getInst]
      }
    }
    if {$gate ne "NULL"} {
      set gate_copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]$suffix]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate_copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set gated_copy [odb::dbNet_create $block [$input getName]$suffix]
      $gated_copy setSigType CLOCK
      [$gate_copy findITerm GCLK] connect $gated_copy
      set clone_input [$clone findITerm A]
      set kept [$clone isDoNotTouch]
      $clone setDoNotTouch 0
      $clone_input disconnect
      $clone_input connect $gated_copy
      $clone setDoNotTouch $kept
      $gate_copy setDoNotTouch [$gate isDoNotTouch]
    }
    # a clone for srams stands beside the first driver, so that their clock keeps its arrival
    if {[llength $srams] && $moved eq $srams} {
      $clone setLocation $dx $dy
    } else {
      $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      # With clock_leaf_recentre the first driver moves to the loads it keeps. Left where it stood, at the middle
      # of all its loads, it drove a register 72 um away once the far half had gone to the clone (run U9: 141.8 ps
      # at SS, 65.4 ps at TT, after a lane gate's registers had been split twice).
      global clock_leaf_recentre
      if {[info exists clock_leaf_recentre] && $clock_leaf_recentre} {
        set kept_x 0
        set kept_y 0
        set kept 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          lassign [$iterm getAvgXY] ok x y
          incr kept_x $x
          incr kept_y $y
          incr kept
        }
        if {$kept} {
          set protected [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst setLocation [expr {$kept_x / $kept}] [expr {$kept_y / $kept}]
          $inst setDoNotTouch $protected
          if {$gate ne "NULL"} {
            set protected [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            $gate setLocation [expr {$kept_x / $kept}] [expr {$kept_y / $kept + 270}]
            $gate setDoNotTouch $protected
          }
        }
      }
    }
    $clone setPlacementStatus PLACED
    if {$gate ne "NULL"} {
      lassign [$clone getLocation] cx cy
      $gate_copy setLocation $cx [expr {$cy + 270}]
      $gate_copy setPlacementStatus PLACED
      puts "clock leaves: [$gate getName] copied beside the split leaf"
    }
    puts [format "clock leaves: %s split, %.1f ps at its worst pin, %d of %d loads moved" [$inst getName] $worst \
      [llength $moved] [llength $loads]]
    incr split
  }
  global_connect
  return $split
}
