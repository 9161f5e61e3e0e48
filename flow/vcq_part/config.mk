PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = vcq_part
export DESIGN_NICKNAME = vcq_part

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/vcq_part_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# sram macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tcl/synth_registers.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and ABC inside synth left the partition 660 ps short at global placement, against 380 ps
# without them.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keeping every module apart costs about 15% more cells than flat synthesis, but placed 120 ps faster.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
