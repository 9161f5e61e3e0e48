`verilator_config
hier_block -module "vcq_part"
