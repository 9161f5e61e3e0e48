FLOW_HOME ?= /opt/orfs/flow

OWN_OUT ?= build/own-checks
OWN_THREADS ?= 2
OWN_SIGNOFF ?= build/signoff
OWN_SCRIPTS = scripts/signoff

# final netlists and parasitics as signoff writes them, and the databases they come from
OWN_PART_NETLIST ?= $(OWN_SIGNOFF)/vcq_part/layout/final.v
OWN_UNIT_NETLIST ?= $(OWN_SIGNOFF)/vcq_unit/layout/final.v
OWN_PART_SPEF_slow ?= $(OWN_SIGNOFF)/vcq_part/parasitics/SS.spef
OWN_PART_SPEF_fast ?= $(OWN_SIGNOFF)/vcq_part/parasitics/FF.spef
OWN_UNIT_SPEF_slow ?= $(OWN_SIGNOFF)/vcq_unit/parasitics/SS.spef
OWN_UNIT_SPEF_fast ?= $(OWN_SIGNOFF)/vcq_unit/parasitics/FF.spef
OWN_PART_SPEF_typical ?= $(OWN_SIGNOFF)/vcq_part/parasitics/TT.spef
OWN_UNIT_SPEF_typical ?= $(OWN_SIGNOFF)/vcq_unit/parasitics/TT.spef
OWN_PART_FLOORPLAN_ODB ?= build/vcq_part/floorplan.odb
OWN_PART_ODB ?= build/vcq_part/final.odb
OWN_UNIT_PLACED_ODB ?= build/vcq_unit/placed.odb
OWN_UNIT_ODB ?= build/vcq_unit/final.odb

# parasitics may be left out only while the scripts are developed on placed databases
OWN_SPEF_OPTIONAL ?= 0

OWN_SDC_func ?= constraints/vcq_unit_func.sdc
OWN_SDC_shift ?= constraints/vcq_unit_shift.sdc

# cell Liberty of each corner as signoff reads it; the fakeram models have a typical view only
OWN_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_CELL_LIBS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib \
                SIMPLE_%_nldm_211120.lib.gz
OWN_LIBS_slow ?= $(foreach vt,RVT LVT SLVT,$(patsubst %,$(OWN_NLDM)/asap7sc7p5t_%,$(subst %,$(vt)_SS,$(OWN_CELL_LIBS))))
OWN_LIBS_fast ?= $(foreach vt,RVT LVT SLVT,$(patsubst %,$(OWN_NLDM)/asap7sc7p5t_%,$(subst %,$(vt)_FF,$(OWN_CELL_LIBS))))
OWN_LIBS_typical ?= $(foreach vt,RVT LVT SLVT,$(patsubst %,$(OWN_NLDM)/asap7sc7p5t_%,$(subst %,$(vt)_TT,$(OWN_CELL_LIBS))))
OWN_MACRO_LIBS ?= $(OWN_NLDM)/fakeram7_64x256.lib $(OWN_NLDM)/fakeram_256x64.lib

# functional timing at each corner that sign-off times, so that reset_assertion runs at all three
OWN_FLAT = func-slow func-typical func-fast shift-slow shift-fast
OWN_STA = sta -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_RESULTS = grep -E '^[a-z_ ]+: (pass|FAIL|note)|^own checks:'

.PHONY: own-checks own-checks-fails own-slvt own-floorplan own-flat-fails own-slvt-fails own-floorplan-fails \
        $(addprefix own-flat-,$(OWN_FLAT))

own-checks: $(addprefix own-flat-,$(OWN_FLAT)) own-slvt own-floorplan

own-checks-fails: own-flat-fails own-slvt-fails own-floorplan-fails

# flat timing, port clocks and, in one session, the credit loop
own_flat = VCQ_MODE=$(1) VCQ_CORNER=$(2) VCQ_OUT=$(3) \
           VCQ_PART_NETLIST=$(OWN_PART_NETLIST) VCQ_UNIT_NETLIST=$(4) \
           VCQ_PART_SPEF=$(OWN_PART_SPEF_$(2)) VCQ_UNIT_SPEF=$(OWN_UNIT_SPEF_$(2)) VCQ_SPEF_OPTIONAL=$(OWN_SPEF_OPTIONAL) \
           VCQ_SDC=$(or $(5),$(OWN_SDC_$(1))) VCQ_LIBS="$(OWN_LIBS_$(2))" VCQ_MACRO_LIBS="$(OWN_MACRO_LIBS)" \
           VCQ_CREDIT_CHECK=$(if $(filter func-slow,$(1)-$(2)),1,0) VCQ_CREDIT_CYCLES=4 \
           $(OWN_STA) $(OWN_SCRIPTS)/flat_timing.tcl

$(addprefix own-flat-,$(OWN_FLAT)): own-flat-%:
	@mkdir -p $(OWN_OUT)/flat_$*
	set -o pipefail; $(call own_flat,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(OWN_OUT)/flat_$*,$(OWN_UNIT_NETLIST)) \
	  2>&1 | tee $(OWN_OUT)/flat_$*/flat.log | $(OWN_RESULTS)

# SLVT share of the cells, per level and over the unit
own-slvt:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; VCQ_PART_NETLIST=$(OWN_PART_NETLIST) VCQ_UNIT_NETLIST=$(OWN_UNIT_NETLIST) VCQ_SLVT_PCT=28 \
	  tclsh $(OWN_SCRIPTS)/slvt_share.tcl | tee $(OWN_OUT)/slvt.log

# utilization and floorplan figures that the placement check does not hold
own_floorplan = set -o pipefail; VCQ_ODB=$(1) VCQ_STAGE=$(2) $(OWN_OPENROAD) $(OWN_SCRIPTS)/floorplan_figures.tcl 2>&1 | tee $(3) | $(OWN_RESULTS)

own-floorplan:
	@mkdir -p $(OWN_OUT)
	$(call own_floorplan,$(OWN_PART_FLOORPLAN_ODB),floorplan,$(OWN_OUT)/floorplan_part_floorplan.log)
	$(call own_floorplan,$(OWN_PART_ODB),final,$(OWN_OUT)/floorplan_part_final.log)
	$(call own_floorplan,$(OWN_UNIT_PLACED_ODB),placed,$(OWN_OUT)/floorplan_unit_placed.log)
	$(call own_floorplan,$(OWN_UNIT_ODB),final,$(OWN_OUT)/floorplan_unit_final.log)

# Each check must fail on a bad input. The top's netlist gets a delayed clock on one port register, a long
# chain on one stream input and one in front of the R commit flop, and three more flops in front of ss0_credit.
# The good netlist is then timed with functional constraints that leave the reset synchronizers' clear arcs
# untimed.
OWN_BAD = $(OWN_OUT)/bad

own-flat-fails:
	@mkdir -p $(OWN_BAD)/flat
	VCQ_ODB=$(OWN_UNIT_ODB) VCQ_NETLIST=$(OWN_BAD)/unit.v $(OWN_OPENROAD) $(OWN_SCRIPTS)/bad_netlist.tcl > $(OWN_BAD)/bad_netlist.log 2>&1
	! $(call own_flat,func,slow,$(OWN_BAD)/flat,$(OWN_BAD)/unit.v) > $(OWN_BAD)/flat/flat.log 2>&1
	$(OWN_RESULTS) $(OWN_BAD)/flat/flat.log
	grep -q '^flat_timing: FAIL  setup/func/slow' $(OWN_BAD)/flat/flat.log
	grep -q '^port_clocks: FAIL  unit/clk_core/func/slow' $(OWN_BAD)/flat/flat.log
	grep -q '^credit_loop: FAIL  ss0_credit' $(OWN_BAD)/flat/flat.log
	grep -q '^reset_assertion: FAIL  rst_noc_n' $(OWN_BAD)/flat/flat.log
	@mkdir -p $(OWN_BAD)/flat_arcs
	grep -v 'sta_preset_clear_arcs_enabled' $(OWN_SDC_func) > $(OWN_BAD)/func_no_clear_arcs.sdc
	! $(call own_flat,func,slow,$(OWN_BAD)/flat_arcs,$(OWN_UNIT_NETLIST),$(OWN_BAD)/func_no_clear_arcs.sdc) > $(OWN_BAD)/flat_arcs/flat.log 2>&1
	$(OWN_RESULTS) $(OWN_BAD)/flat_arcs/flat.log
	grep -q '^reset_assertion: FAIL  clear_arcs' $(OWN_BAD)/flat_arcs/flat.log

own-slvt-fails:
	@mkdir -p $(OWN_BAD)
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(R|L) /\1SL /' $(OWN_PART_NETLIST) > $(OWN_BAD)/part_slvt.v
	! VCQ_PART_NETLIST=$(OWN_BAD)/part_slvt.v VCQ_UNIT_NETLIST=$(OWN_UNIT_NETLIST) VCQ_SLVT_PCT=28 \
	  tclsh $(OWN_SCRIPTS)/slvt_share.tcl > $(OWN_BAD)/slvt.log
	cat $(OWN_BAD)/slvt.log
	grep -q '^slvt_share: FAIL  vcq_part' $(OWN_BAD)/slvt.log

# The partition's floorplan gets cells for 3 more points of utilization. The top, placed and final, gets a wide
# channel, a pin on the north edge, a routing limit of M9, a signal wire on M8 and a special net on M9 that is not
# a supply.
own-floorplan-fails:
	@mkdir -p $(OWN_BAD)
	VCQ_ODB=$(OWN_PART_FLOORPLAN_ODB) VCQ_BAD=$(OWN_BAD)/part_floorplan.odb $(OWN_OPENROAD) $(OWN_SCRIPTS)/bad_floorplan.tcl \
	  > $(OWN_BAD)/bad_part_floorplan.log 2>&1
	VCQ_ODB=$(OWN_UNIT_PLACED_ODB) VCQ_BAD=$(OWN_BAD)/unit_placed.odb $(OWN_OPENROAD) $(OWN_SCRIPTS)/bad_floorplan.tcl \
	  > $(OWN_BAD)/bad_unit_placed.log 2>&1
	VCQ_ODB=$(OWN_UNIT_ODB) VCQ_BAD=$(OWN_BAD)/unit_final.odb $(OWN_OPENROAD) $(OWN_SCRIPTS)/bad_floorplan.tcl \
	  > $(OWN_BAD)/bad_unit_final.log 2>&1
	! ( $(call own_floorplan,$(OWN_BAD)/part_floorplan.odb,floorplan,$(OWN_BAD)/floorplan_part.log) )
	! ( $(call own_floorplan,$(OWN_BAD)/unit_placed.odb,placed,$(OWN_BAD)/floorplan_unit_placed.log) )
	! ( $(call own_floorplan,$(OWN_BAD)/unit_final.odb,final,$(OWN_BAD)/floorplan_unit.log) )
	grep -q '^floorplan_figures: FAIL  utilization_at_floorplan' $(OWN_BAD)/floorplan_part.log
	for item in channels ports_south routing_layer_limit signal_layers power_layers; do \
	  grep -q "^floorplan_figures: FAIL  $$item: vcq_unit at placed" $(OWN_BAD)/floorplan_unit_placed.log || exit 1; \
	  grep -q "^floorplan_figures: FAIL  $$item: vcq_unit at final" $(OWN_BAD)/floorplan_unit.log || exit 1; \
	done
