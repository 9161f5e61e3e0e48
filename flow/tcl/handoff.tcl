read_db $::env(VCQ_HANDOFF_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design $::env(VCQ_DESIGN)
set out $::env(VCQ_HANDOFF)
if {[$block getName] ne $design} {
  error "handoff: the database holds [$block getName], not $design"
}

# netlists: one of the logic alone, one with every cell and the supply pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "handoff: physical cells left out of $design.v: [join $physical {, }]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

if {$::env(VCQ_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# The kit's rules hold one extraction corner, so one file serves every corner. The via resistances are those of
# the platform's setRC.tcl in ohms, which its technology LEF leaves out and the extraction reads from the database.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${design}_slow.spef
