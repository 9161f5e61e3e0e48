PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_VIEWS ?= $(PROJECT_ROOT)/build/vcq_part/views

export PLATFORM = asap7
export DESIGN_NAME = vcq_unit
export DESIGN_NICKNAME = vcq_unit

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/unit/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/vcq_unit_flow.sdc

# abc maps for the NoC clock, the faster of the two functional clocks
export ABC_CLOCK_PERIOD_IN_PS = 800

# the partitions come in as their placed views, with the srams inside them
export ADDITIONAL_LEFS = $(PART_VIEWS)/vcq_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/vcq_part_slow.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tcl/synth_registers.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
