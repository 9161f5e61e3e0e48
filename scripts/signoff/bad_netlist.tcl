read_db $::env(VCQ_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set flop [$db findMaster DFFHQNx1_ASAP7_75t_R]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clocked {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# The register that a port net reaches first, through buffers and inverters. A routed top puts up to 20 hold
# buffers in front of a stream input's register.
proc port_register {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[clocked $inst]} {
        return $inst
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set next [$pin getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no register behind [$net getName]"
}

# cells in a chain from one net to the pins that it fed
proc chain {name master input output count loads {clock NULL}} {
  global block
  foreach iterm $loads {
    $iterm disconnect
  }
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master ${name}_$i]
    [$inst findITerm [expr {[$master findMTerm A] ne "NULL" ? "A" : "D"}]] connect $net
    if {$clock ne "NULL"} {
      [$inst findITerm CLK] connect $clock
    }
    if {$i == $count - 1 && $output ne "NULL"} {
      set net $output
    } else {
      set net [odb::dbNet_create $block ${name}_net_$i]
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# three more flops between the credit's edge flop and ss0_credit
set port_net [[$block findBTerm ss0_credit] getNet]
set last [driver $port_net]
set clock [[[port_register [[$block findBTerm ss0_valid] getNet]] findITerm CLK] getNet]
$last disconnect
set head [odb::dbNet_create $block extra_credit_head]
$last connect $head
chain extra_credit $flop $head $port_net 3 {} $clock

# the clock of the register behind ss0_data[0] later by a chain of buffers
set late [port_register [[$block findBTerm {ss0_data[0]}] getNet]]
set pin [$late findITerm CLK]
chain late_clock $buffer [$pin getNet] NULL 8 [list $pin]

# a long chain in front of the register behind ss1_data[0]
set net [[$block findBTerm {ss1_data[0]}] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
chain slow_input $buffer $net NULL 40 $loads

# a long chain in front of the R commit flop, which the NoC reset must reach within its bound
set commit [$block findInst {u_axi_read.r_commit$_SDFF_PN0_}]
set pin [$commit findITerm D]
chain slow_commit $buffer [$pin getNet] NULL 40 [list $pin]

puts "late clock on [$late getName], slow input ss1_data\[0\], three flops before ss0_credit, slow R commit"

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VCQ_NETLIST)
