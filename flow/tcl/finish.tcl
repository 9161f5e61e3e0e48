read_db $::env(VCQ_BUILD)/eco.odb
source $::env(VCQ_CLOSURE)

# fill, and every new cell on the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

set build $::env(VCQ_BUILD)
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# parasitics for the partition's timing views, after the database is written, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
