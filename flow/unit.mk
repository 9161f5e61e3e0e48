# top level: partition views, synthesis with the partitions as black boxes, floorplan, power grid, bumps and placement
UNIT_CONFIG ?= flow/vcq_unit/config.mk
UNIT_SETTINGS ?= flow/vcq_unit/settings.tcl
UNIT_BUILD ?= build/vcq_unit
UNIT_ORFS = $(UNIT_BUILD)/orfs
UNIT_RESULTS = $(UNIT_ORFS)/results/asap7/vcq_unit/base
UNIT_REPORTS = $(UNIT_ORFS)/reports/asap7/vcq_unit/base
UNIT_VT = $(shell sed -n "s/^export ASAP7_USE_VT *= *//p" $(UNIT_CONFIG))
UNIT_RTL = $(sort $(wildcard rtl/lib/*.sv rtl/unit/*.sv))
UNIT_SDC ?= constraints/vcq_unit_flow.sdc

UNIT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           VCQ_DESIGN=vcq_unit \
           VCQ_BUILD=$(UNIT_BUILD) \
           VCQ_SETTINGS=$(UNIT_SETTINGS) \
           VCQ_VT="$(UNIT_VT)" \
           VCQ_MACROS= \
           VCQ_PART_VIEWS=$(PART_VIEWS) \
           VCQ_SDC=$(UNIT_SDC) \
           VCQ_DONT_USE="$(PART_DONT_USE)"
UNIT_OPENROAD = $(UNIT_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: unit-synth unit-floorplan unit-pdn unit-bumps unit-global-place unit-place unit-timing

unit-synth: $(UNIT_BUILD)/synth.v
unit-floorplan: $(UNIT_BUILD)/floorplan.odb
unit-pdn: $(UNIT_BUILD)/pdn.odb
unit-global-place: $(UNIT_BUILD)/global_place.odb
unit-place: $(UNIT_BUILD)/placed.odb
unit-timing: $(UNIT_BUILD)/reports/func_groups.rpt

define unit_stage
	$(UNIT_OPENROAD) -log $(UNIT_BUILD)/logs/$(2).log $(1)
endef

$(UNIT_BUILD)/synth.digest: $(UNIT_CONFIG) $(UNIT_RTL) $(UNIT_SDC) constraints/vcq_unit_func.sdc $(PART_VIEWS)/vcq_part_slow.lib FORCE
	$(call digest,$(PART_DONT_USE))

$(UNIT_BUILD)/synth.v: $(UNIT_BUILD)/synth.digest
	rm -rf $(UNIT_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(UNIT_CONFIG)) WORK_HOME=$(abspath $(UNIT_ORFS)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(PART_DONT_USE)" PART_VIEWS=$(abspath $(PART_VIEWS)) \
	  SDC_FILE=$(abspath $(UNIT_SDC)) $(abspath $(UNIT_RESULTS))/1_2_yosys.v
	cp $(UNIT_REPORTS)/synth_stat.txt $(UNIT_BUILD)/synth_stat.txt
	cp $(UNIT_RESULTS)/1_2_yosys.v $@

$(UNIT_BUILD)/scan.digest: $(UNIT_BUILD)/synth.v $(PART_VIEWS)/vcq_part.lef $(PART_VIEWS)/vcq_part_slow.lib \
                           flow/tcl/unit_scan.tcl flow/tcl/libraries.tcl FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/scan.odb: $(UNIT_BUILD)/scan.digest
	$(call unit_stage,flow/tcl/unit_scan.tcl,scan)

$(UNIT_BUILD)/floorplan.digest: $(UNIT_BUILD)/scan.odb flow/tcl/unit_floorplan.tcl flow/tcl/unit_pins.tcl $(UNIT_SETTINGS) FORCE
	$(call digest)

$(UNIT_BUILD)/floorplan.odb: $(UNIT_BUILD)/floorplan.digest
	$(call unit_stage,flow/tcl/unit_floorplan.tcl,floorplan)

$(UNIT_BUILD)/pdn.digest: $(UNIT_BUILD)/floorplan.odb flow/tcl/unit_pdn.tcl $(UNIT_SETTINGS) FORCE
	$(call digest)

$(UNIT_BUILD)/pdn.odb: $(UNIT_BUILD)/pdn.digest
	$(call unit_stage,flow/tcl/unit_pdn.tcl,pdn)

# the bump sites are signoff's power sources for the top, kept under signoff/ and rewritten when they move
$(UNIT_BUILD)/bumps.digest: $(UNIT_BUILD)/pdn.odb flow/tcl/unit_bumps.tcl $(UNIT_SETTINGS) FORCE
	$(call digest)

$(UNIT_BUILD)/bumps.toml: $(UNIT_BUILD)/bumps.digest
	$(call unit_stage,flow/tcl/unit_bumps.tcl,bumps)

unit-bumps: $(UNIT_BUILD)/bumps.toml
	cmp -s $< signoff/vcq_unit.bumps.toml || cp $< signoff/vcq_unit.bumps.toml

$(UNIT_BUILD)/global_place.digest: $(UNIT_BUILD)/pdn.odb $(PART_VIEWS)/vcq_part_slow.lib flow/tcl/unit_global_place.tcl flow/tcl/unit_pins.tcl \
                                   flow/tcl/libraries.tcl flow/tcl/unit_constraints.tcl $(UNIT_SDC) constraints/vcq_unit_func.sdc \
                                   $(UNIT_SETTINGS) FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/global_place.odb: $(UNIT_BUILD)/global_place.digest
	$(call unit_stage,flow/tcl/unit_global_place.tcl,global_place)

$(UNIT_BUILD)/placed.digest: $(UNIT_BUILD)/global_place.odb $(PART_VIEWS)/vcq_part_slow.lib flow/tcl/unit_place.tcl \
                             flow/tcl/libraries.tcl flow/tcl/unit_constraints.tcl $(UNIT_SDC) constraints/vcq_unit_func.sdc \
                             $(UNIT_SETTINGS) FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/placed.odb: $(UNIT_BUILD)/placed.digest
	$(call unit_stage,flow/tcl/unit_place.tcl,place)

# placed timing in the functional mode that sign-off judges, with scan_en and test_mode held low
$(UNIT_BUILD)/timing.digest: $(UNIT_BUILD)/placed.odb $(PART_VIEWS)/vcq_part_slow.lib flow/tcl/unit_timing.tcl \
                             flow/tcl/libraries.tcl flow/tcl/unit_constraints.tcl constraints/vcq_unit_func.sdc FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/reports/func_groups.rpt: $(UNIT_BUILD)/timing.digest
	$(UNIT_ENV) VCQ_SDC=constraints/vcq_unit_func.sdc openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(UNIT_BUILD)/logs/timing.log flow/tcl/unit_timing.tcl
