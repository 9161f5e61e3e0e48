# top level: partition views, synthesis with the partitions as black boxes, floorplan, power grid, bumps and placement
UNIT_CONFIG ?= flow/vcq_unit/config.mk
UNIT_SETTINGS ?= flow/vcq_unit/settings.tcl
UNIT_CLOSURE ?= flow/vcq_unit/closure.tcl
UNIT_SCAN_SETTINGS ?= flow/vcq_unit/scan.tcl
UNIT_ECO_SETTINGS ?= flow/vcq_unit/eco_settings.tcl
UNIT_BUILD ?= build/vcq_unit
UNIT_ORFS = $(UNIT_BUILD)/orfs
UNIT_RESULTS = $(UNIT_ORFS)/results/asap7/vcq_unit/base
UNIT_REPORTS = $(UNIT_ORFS)/reports/asap7/vcq_unit/base
UNIT_VT = $(shell sed -n "s/^export ASAP7_USE_VT *= *//p" $(UNIT_CONFIG))
UNIT_RTL = $(sort $(wildcard rtl/lib/*.sv rtl/unit/*.sv))
UNIT_SDC ?= constraints/vcq_unit_flow.sdc

# The routed partition's views once they exist, the placed partition's until then. A run that must leave the
# partition's build alone names a copy of either as UNIT_VIEWS, which no rule of the partition makes.
PART_FINAL_VIEWS ?= $(PART_BUILD)/final_views
# The partition's release holds its final views.
UNIT_VIEWS ?= $(if $(or $(filter release,$(PART_FROM)),$(wildcard $(PART_FINAL_VIEWS)/vcq_part_slow.lib)),$(PART_FINAL_VIEWS),$(PART_VIEWS))

UNIT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           VCQ_DESIGN=vcq_unit \
           VCQ_BUILD=$(UNIT_BUILD) \
           VCQ_SETTINGS=$(UNIT_SETTINGS) \
           VCQ_CLOSURE=$(UNIT_CLOSURE) \
           VCQ_ECO_SETTINGS=$(UNIT_ECO_SETTINGS) \
           VCQ_VT="$(UNIT_VT)" \
           VCQ_MACROS= \
           VCQ_PART_VIEWS=$(UNIT_VIEWS) \
           VCQ_SDC=$(UNIT_SDC) \
           VCQ_DONT_USE="$(PART_DONT_USE)"
# The top's stages repeat exactly only at one thread count. From run U29 on it is 14, since the top's stages run
# alone on the machine's 15 cores once the partition is built (U28 and before: 8); synthesis keeps NUM_CORES.
UNIT_THREADS = 14
UNIT_OPENROAD = $(UNIT_ENV) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS)

.PHONY: unit-synth unit-floorplan unit-pdn unit-bumps unit-global-place unit-stitch unit-place unit-timing

unit-synth: $(UNIT_BUILD)/synth.v
unit-floorplan: $(UNIT_BUILD)/floorplan.odb
unit-pdn: $(UNIT_BUILD)/pdn.odb
unit-global-place: $(UNIT_BUILD)/global_place.odb
unit-stitch: $(UNIT_BUILD)/stitched.odb
unit-place: $(UNIT_BUILD)/placed.odb
unit-timing: $(UNIT_BUILD)/reports/func_groups.rpt

define unit_stage
	$(UNIT_OPENROAD) -log $(UNIT_BUILD)/logs/$(2).log $(1)
endef

# A checkpoint of the top's run (release/vcq_unit) holds the result of one stage and the files that later ones and
# sign-off read from earlier stages, with the digest of the inputs of the stages up to it (scripts/release.py).
# When that digest matches the checkout's, those stages have no rules here: their files are unpacked
# (UNIT_FROM names the stage), and the stages after it run from them. UNIT_FROM=build runs every stage.
UNIT_STAGES = synth scan floorplan pdn bumps global_place stitch placed tree cts balance groute routed eco eco2 eco3 eco4 \
              eco5 eco6 eco7
UNIT_CHECKPOINT_STAGES = $(wordlist 8,$(words $(UNIT_STAGES)),$(UNIT_STAGES))
UNIT_CHECKPOINT = release/vcq_unit
UNIT_ECO_INPUTS = flow/tcl/eco.tcl $(wildcard flow/tcl/unit_eco_*.tcl flow/vcq_unit/eco*_settings.tcl)
# the partition's views as the top reads them: the release's record of them, or the built files
UNIT_CHECKPOINT_VIEWS = $(if $(filter release,$(PART_FROM)),$(PART_RELEASE)/MANIFEST.json,$(sort $(wildcard $(UNIT_VIEWS)/*)))
unit_checkpoint_args = --release $(UNIT_CHECKPOINT) \
  --source $(sort $(UNIT_RTL) $(UNIT_CONFIG) $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_SCAN_SETTINGS) flow/vcq_unit/route_settings.tcl \
             $(UNIT_SDC) constraints/vcq_unit_func.sdc flow/stream_gds.py designs/vcq_unit.json $(wildcard signoff/vcq_unit*.toml) \
             $(filter-out flow/tcl/part_% flow/tcl/handoff% flow/tcl/finish.tcl flow/tcl/unit_corner_timing.tcl \
               flow/tcl/unit_timing.tcl flow/tcl/unit_views.tcl $(UNIT_ECO_INPUTS),$(wildcard flow/tcl/*.tcl)) \
             $(if $(filter eco%,$(1)),$(UNIT_ECO_INPUTS)) $(UNIT_CHECKPOINT_VIEWS)) \
  --var UNIT_THREADS=$(UNIT_THREADS) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) 'UNIT_VT=$(UNIT_VT)' \
        'PART_DONT_USE=$(PART_DONT_USE)' UNIT_BUILD=$(UNIT_BUILD) PART_FROM=$(PART_FROM) STAGE=$(1)
ifndef UNIT_FROM
UNIT_CHECKPOINT_STAGE := $(shell python3 scripts/release.py stage --release $(UNIT_CHECKPOINT) 2>/dev/null)
UNIT_CHECKPOINT_STATE := $(if $(UNIT_CHECKPOINT_STAGE),$(shell python3 scripts/release.py state \
                           $(call unit_checkpoint_args,$(UNIT_CHECKPOINT_STAGE))),absent)
UNIT_FROM = $(if $(filter current,$(UNIT_CHECKPOINT_STATE)),$(UNIT_CHECKPOINT_STAGE),build)
endif
ifneq ($(filter-out build $(UNIT_CHECKPOINT_STAGES),$(UNIT_FROM)),)
$(error UNIT_FROM is build or one of: $(UNIT_CHECKPOINT_STAGES))
endif
UNIT_RESTORED := $(if $(filter-out build,$(UNIT_FROM)),$(shell echo $(UNIT_STAGES) | tr ' ' '\n' | sed -n '1,/^$(UNIT_FROM)$$/p'))
unit_rules = $(if $(filter $(1),$(UNIT_RESTORED)),,1)
unit_stage_file = $(if $(filter stitch,$(1)),stitched,$(1)).odb
# what later stages, sign-off and the own checks read of the stages up to a checkpoint
unit_checkpoint_files = $(addprefix vcq_unit/,synth.v synth_stat.txt bumps.toml stitched.odb placed.odb \
                          $(if $(filter placed,$(1)),,$(call unit_stage_file,$(1))))

ifeq ($(call unit_rules,synth),1)
$(UNIT_BUILD)/synth.digest: $(UNIT_CONFIG) $(UNIT_RTL) flow/tcl/synth_registers.tcl $(UNIT_SDC) constraints/vcq_unit_func.sdc $(UNIT_VIEWS)/vcq_part_slow.lib FORCE
	$(call digest,$(PART_DONT_USE))

$(UNIT_BUILD)/synth.v: $(UNIT_BUILD)/synth.digest
	rm -rf $(UNIT_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(UNIT_CONFIG)) WORK_HOME=$(abspath $(UNIT_ORFS)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(PART_DONT_USE)" PART_VIEWS=$(abspath $(UNIT_VIEWS)) \
	  SDC_FILE=$(abspath $(UNIT_SDC)) $(abspath $(UNIT_RESULTS))/1_2_yosys.v
	cp $(UNIT_REPORTS)/synth_stat.txt $(UNIT_BUILD)/synth_stat.txt
	cp $(UNIT_RESULTS)/1_2_yosys.v $@
endif

ifeq ($(call unit_rules,scan),1)
$(UNIT_BUILD)/scan.digest: $(UNIT_BUILD)/synth.v $(UNIT_VIEWS)/vcq_part.lef $(UNIT_VIEWS)/vcq_part_slow.lib \
                           flow/tcl/unit_scan.tcl flow/tcl/libraries.tcl FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/scan.odb: $(UNIT_BUILD)/scan.digest
	$(call unit_stage,flow/tcl/unit_scan.tcl,scan)
endif

ifeq ($(call unit_rules,floorplan),1)
$(UNIT_BUILD)/floorplan.digest: $(UNIT_BUILD)/scan.odb flow/tcl/unit_floorplan.tcl flow/tcl/unit_pins.tcl $(UNIT_SETTINGS) FORCE
	$(call digest)

$(UNIT_BUILD)/floorplan.odb: $(UNIT_BUILD)/floorplan.digest
	$(call unit_stage,flow/tcl/unit_floorplan.tcl,floorplan)
endif

ifeq ($(call unit_rules,pdn),1)
$(UNIT_BUILD)/pdn.digest: $(UNIT_BUILD)/floorplan.odb flow/tcl/unit_pdn.tcl $(UNIT_SETTINGS) FORCE
	$(call digest)

$(UNIT_BUILD)/pdn.odb: $(UNIT_BUILD)/pdn.digest
	$(call unit_stage,flow/tcl/unit_pdn.tcl,pdn)
endif

# the bump sites are signoff's power sources for the top, kept under signoff/ and rewritten when they move
ifeq ($(call unit_rules,bumps),1)
$(UNIT_BUILD)/bumps.digest: $(UNIT_BUILD)/pdn.odb flow/tcl/unit_bumps.tcl $(UNIT_SETTINGS) FORCE
	$(call digest)

$(UNIT_BUILD)/bumps.toml: $(UNIT_BUILD)/bumps.digest
	$(call unit_stage,flow/tcl/unit_bumps.tcl,bumps)
endif

unit-bumps: $(UNIT_BUILD)/bumps.toml
	cmp -s $< signoff/vcq_unit.bumps.toml || cp $< signoff/vcq_unit.bumps.toml

ifeq ($(call unit_rules,global_place),1)
$(UNIT_BUILD)/global_place.digest: $(UNIT_BUILD)/pdn.odb $(UNIT_VIEWS)/vcq_part_slow.lib flow/tcl/unit_global_place.tcl flow/tcl/unit_pins.tcl \
                                   flow/tcl/libraries.tcl flow/tcl/unit_constraints.tcl $(UNIT_SDC) constraints/vcq_unit_func.sdc \
                                   $(UNIT_SETTINGS) FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/global_place.odb: $(UNIT_BUILD)/global_place.digest
	$(call unit_stage,flow/tcl/unit_global_place.tcl,global_place)
endif

# the chains have settings of their own, so that a change to them reruns the stitch and what follows only
ifeq ($(call unit_rules,stitch),1)
$(UNIT_BUILD)/stitch.digest: $(UNIT_BUILD)/global_place.odb flow/tcl/scan_stitch.tcl $(UNIT_SCAN_SETTINGS) FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/stitched.odb: $(UNIT_BUILD)/stitch.digest
	$(UNIT_ENV) VCQ_SETTINGS=$(UNIT_SCAN_SETTINGS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/stitch.log flow/tcl/scan_stitch.tcl
endif

ifeq ($(call unit_rules,placed),1)
$(UNIT_BUILD)/placed.digest: $(UNIT_BUILD)/stitched.odb $(UNIT_VIEWS)/vcq_part_slow.lib flow/tcl/unit_place.tcl \
                             flow/tcl/libraries.tcl flow/tcl/unit_constraints.tcl $(UNIT_SDC) constraints/vcq_unit_func.sdc \
                             $(UNIT_SETTINGS) FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/placed.odb: $(UNIT_BUILD)/placed.digest
	$(call unit_stage,flow/tcl/unit_place.tcl,place)
endif

# placed timing in the functional mode that sign-off judges, with scan_en and test_mode held low
$(UNIT_BUILD)/timing.digest: $(UNIT_BUILD)/placed.odb $(UNIT_VIEWS)/vcq_part_slow.lib flow/tcl/unit_timing.tcl \
                             flow/tcl/libraries.tcl flow/tcl/unit_constraints.tcl constraints/vcq_unit_func.sdc FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/reports/func_groups.rpt: $(UNIT_BUILD)/timing.digest
	$(UNIT_ENV) VCQ_SDC=constraints/vcq_unit_func.sdc openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/timing.log flow/tcl/unit_timing.tcl

# clock tree, routing and the final database, by the stages that the partition uses
UNIT_PART_GDS ?= $(PART_BUILD)/final.gds
UNIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
UNIT_LEFS = $(UNIT_TECH_LEF) $(foreach vt,$(UNIT_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
            $(UNIT_VIEWS)/vcq_part.lef
UNIT_GDS = $(foreach vt,$(UNIT_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) $(UNIT_PART_GDS)
UNIT_CORNER_VIEWS = $(UNIT_VIEWS)/vcq_part_slow.lib $(UNIT_VIEWS)/vcq_part_fast.lib
UNIT_CONSTRAINTS = $(UNIT_SDC) constraints/vcq_unit_func.sdc

.PHONY: unit-cts unit-groute unit-route unit-eco unit-final unit-gds

unit-cts: $(UNIT_BUILD)/cts.odb
unit-groute: $(UNIT_BUILD)/groute.odb
unit-route: $(UNIT_BUILD)/routed.odb
unit-eco: $(UNIT_BUILD)/eco7.odb
unit-final: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.gds
unit-gds: $(UNIT_BUILD)/final.gds

# the clock distribution in two sessions: trunk, regions and trees, then the balance and the repairs
ifeq ($(call unit_rules,tree),1)
$(UNIT_BUILD)/tree.digest: $(UNIT_BUILD)/placed.odb $(UNIT_CORNER_VIEWS) flow/tcl/unit_cts.tcl flow/tcl/scan_reorder.tcl \
                           flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) $(UNIT_CLOSURE) FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/tree.odb: $(UNIT_BUILD)/tree.digest
	$(call unit_stage,flow/tcl/unit_cts.tcl,tree)
endif

ifeq ($(call unit_rules,cts),1)
$(UNIT_BUILD)/cts.digest: $(UNIT_BUILD)/tree.odb $(UNIT_CORNER_VIEWS) $(UNIT_VIEWS)/vcq_part_latency_slow.txt \
                          flow/tcl/unit_clock_balance.tcl flow/tcl/clock_leaf_split.tcl flow/tcl/clock_gate_size.tcl flow/tcl/cts_repair.tcl \
                          flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) \
                          $(UNIT_CLOSURE) FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/cts.odb: $(UNIT_BUILD)/cts.digest
	$(call unit_stage,flow/tcl/unit_clock_balance.tcl,cts)
endif

# the clock balanced again on a global route, then the routing stage from that database
ifeq ($(call unit_rules,balance),1)
$(UNIT_BUILD)/balance.digest: $(UNIT_BUILD)/cts.odb $(UNIT_CORNER_VIEWS) $(UNIT_VIEWS)/vcq_part_latency_slow.txt \
                              $(UNIT_VIEWS)/vcq_part_latency_fast.txt flow/tcl/route_balance.tcl flow/tcl/unit_eco_balance.tcl \
                              flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) $(UNIT_SETTINGS) $(UNIT_CLOSURE) \
                              flow/vcq_unit/route_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/balance.odb: $(UNIT_BUILD)/balance.digest
	$(UNIT_ENV) VCQ_ROUTE_SETTINGS=flow/vcq_unit/route_settings.tcl openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/balance.log flow/tcl/route_balance.tcl
endif

ifeq ($(call unit_rules,groute),1)
$(UNIT_BUILD)/groute.digest: $(UNIT_BUILD)/balance.odb $(UNIT_CORNER_VIEWS) flow/tcl/route.tcl flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) \
                             $(UNIT_SETTINGS) $(UNIT_CLOSURE) flow/vcq_unit/route_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/groute.odb: $(UNIT_BUILD)/groute.digest
	$(UNIT_ENV) VCQ_ROUTE_SETTINGS=flow/vcq_unit/route_settings.tcl VCQ_ROUTE_INPUT=$(UNIT_BUILD)/balance.odb \
	  openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) -log $(UNIT_BUILD)/logs/groute.log flow/tcl/route.tcl
endif

ifeq ($(call unit_rules,routed),1)
$(UNIT_BUILD)/routed.digest: $(UNIT_BUILD)/groute.odb flow/tcl/droute.tcl $(UNIT_SETTINGS) $(UNIT_CLOSURE) FORCE
	$(call digest)

$(UNIT_BUILD)/routed.odb: $(UNIT_BUILD)/routed.digest
	$(ROUTE_SLOT) $(call unit_stage,flow/tcl/droute.tcl,droute)
endif

# the ECO repairs on sign-off's parasitics of the routed database
UNIT_ECO_PARASITICS = $(UNIT_BUILD)/eco_signoff/parasitics

ifeq ($(call unit_rules,eco),1)
$(UNIT_ECO_PARASITICS)/SS.spef: $(UNIT_BUILD)/routed.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO_PARASITICS)/FF.spef: $(UNIT_ECO_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco.digest: $(UNIT_BUILD)/routed.odb $(UNIT_ECO_PARASITICS)/SS.spef $(UNIT_ECO_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                          $(UNIT_VIEWS)/vcq_part_latency_slow.txt $(UNIT_VIEWS)/vcq_part_latency_fast.txt flow/tcl/eco.tcl \
                          flow/tcl/unit_eco_balance.tcl flow/tcl/clock_leaf_split.tcl flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) \
                          $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco.odb: $(UNIT_BUILD)/eco.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_PARASITICS=$(UNIT_ECO_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco.log flow/tcl/eco.tcl
endif

# A second ECO pass repairs on sign-off's parasitics of the first pass's routed database, whose new nets the first
# pass timed without extracted parasitics (run U9b), and balances no clock again.
UNIT_ECO2_PARASITICS = $(UNIT_BUILD)/eco2_signoff/parasitics

ifeq ($(call unit_rules,eco2),1)
$(UNIT_ECO2_PARASITICS)/SS.spef: $(UNIT_BUILD)/eco.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco2_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO2_PARASITICS)/FF.spef: $(UNIT_ECO2_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco2.digest: $(UNIT_BUILD)/eco.odb $(UNIT_ECO2_PARASITICS)/SS.spef $(UNIT_ECO2_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                           flow/tcl/eco.tcl flow/tcl/clock_leaf_split.tcl flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) \
                           $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) flow/vcq_unit/eco2_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco2.odb: $(UNIT_BUILD)/eco2.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_SETTINGS=flow/vcq_unit/eco2_settings.tcl VCQ_ECO_INPUT=$(UNIT_BUILD)/eco.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(UNIT_ECO2_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco2.log flow/tcl/eco.tcl
endif

# A third ECO pass moves clock pins for the setup misses left on sign-off's extraction of the second pass's
# routed database, and then repairs as the second pass does (eco3_settings.tcl, unit_eco_skew.tcl).
UNIT_ECO3_PARASITICS = $(UNIT_BUILD)/eco3_signoff/parasitics

ifeq ($(call unit_rules,eco3),1)
$(UNIT_ECO3_PARASITICS)/SS.spef: $(UNIT_BUILD)/eco2.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco3_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO3_PARASITICS)/FF.spef: $(UNIT_ECO3_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco3.digest: $(UNIT_BUILD)/eco2.odb $(UNIT_ECO3_PARASITICS)/SS.spef $(UNIT_ECO3_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                           flow/tcl/eco.tcl flow/tcl/unit_eco_skew.tcl flow/tcl/unit_eco_detour.tcl flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) \
                           $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) flow/vcq_unit/eco2_settings.tcl \
                           flow/vcq_unit/eco3_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco3.odb: $(UNIT_BUILD)/eco3.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_SETTINGS=flow/vcq_unit/eco3_settings.tcl VCQ_ECO_INPUT=$(UNIT_BUILD)/eco2.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(UNIT_ECO3_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco3.log flow/tcl/eco.tcl
endif

# A fourth ECO pass moves clock buffers that share a rail off it (unit_eco_clock_spread.tcl), makes hold room on
# the short branches of the registers that the third could not chain, and runs the third pass's edits and repair
# again on sign-off's extraction of its routed database (eco4_settings.tcl, unit_eco_hold_room.tcl).
UNIT_ECO4_PARASITICS = $(UNIT_BUILD)/eco4_signoff/parasitics

ifeq ($(call unit_rules,eco4),1)
$(UNIT_ECO4_PARASITICS)/SS.spef: $(UNIT_BUILD)/eco3.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco4_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO4_PARASITICS)/FF.spef: $(UNIT_ECO4_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco4.digest: $(UNIT_BUILD)/eco3.odb $(UNIT_ECO4_PARASITICS)/SS.spef $(UNIT_ECO4_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                           flow/tcl/eco.tcl flow/tcl/unit_eco_hold_room.tcl flow/tcl/unit_eco_clock_spread.tcl \
                           flow/tcl/unit_eco_skew.tcl flow/tcl/unit_eco_detour.tcl \
                           flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) \
                           flow/vcq_unit/eco2_settings.tcl flow/vcq_unit/eco3_settings.tcl flow/vcq_unit/eco4_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco4.odb: $(UNIT_BUILD)/eco4.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_SETTINGS=flow/vcq_unit/eco4_settings.tcl VCQ_ECO_INPUT=$(UNIT_BUILD)/eco3.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(UNIT_ECO4_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco4.log flow/tcl/eco.tcl
endif

# A fifth ECO pass runs the fourth pass's edits again on sign-off's extraction of its routed database, and then
# tries every register that launches a miss left after them (eco5_settings.tcl, unit_eco_launch_all.tcl).
UNIT_ECO5_PARASITICS = $(UNIT_BUILD)/eco5_signoff/parasitics

ifeq ($(call unit_rules,eco5),1)
$(UNIT_ECO5_PARASITICS)/SS.spef: $(UNIT_BUILD)/eco4.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco5_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO5_PARASITICS)/FF.spef: $(UNIT_ECO5_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco5.digest: $(UNIT_BUILD)/eco4.odb $(UNIT_ECO5_PARASITICS)/SS.spef $(UNIT_ECO5_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                           flow/tcl/eco.tcl flow/tcl/unit_eco_launch_all.tcl flow/tcl/unit_eco_hold_room.tcl \
                           flow/tcl/unit_eco_clock_spread.tcl flow/tcl/unit_eco_skew.tcl flow/tcl/unit_eco_detour.tcl \
                           flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) \
                           flow/vcq_unit/eco2_settings.tcl flow/vcq_unit/eco3_settings.tcl flow/vcq_unit/eco4_settings.tcl \
                           flow/vcq_unit/eco5_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco5.odb: $(UNIT_BUILD)/eco5.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_SETTINGS=flow/vcq_unit/eco5_settings.tcl VCQ_ECO_INPUT=$(UNIT_BUILD)/eco4.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(UNIT_ECO5_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco5.log flow/tcl/eco.tcl
endif

# A sixth ECO pass only repairs, on sign-off's extraction of the fifth pass's routed database, with the outputs'
# budgets as sign-off sets them (eco6_settings.tcl, unit_eco_budgets.tcl).
UNIT_ECO6_PARASITICS = $(UNIT_BUILD)/eco6_signoff/parasitics

ifeq ($(call unit_rules,eco6),1)
$(UNIT_ECO6_PARASITICS)/SS.spef: $(UNIT_BUILD)/eco5.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco6_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO6_PARASITICS)/FF.spef: $(UNIT_ECO6_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco6.digest: $(UNIT_BUILD)/eco5.odb $(UNIT_ECO6_PARASITICS)/SS.spef $(UNIT_ECO6_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                           flow/tcl/eco.tcl flow/tcl/unit_eco_budgets.tcl flow/tcl/corners.tcl $(UNIT_CONSTRAINTS) \
                           $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) flow/vcq_unit/eco2_settings.tcl \
                           flow/vcq_unit/eco6_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco6.odb: $(UNIT_BUILD)/eco6.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_SETTINGS=flow/vcq_unit/eco6_settings.tcl VCQ_ECO_INPUT=$(UNIT_BUILD)/eco5.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(UNIT_ECO6_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco6.log flow/tcl/eco.tcl
endif

# A seventh ECO pass takes out the balance stage in front of a late partition clock pin, on sign-off's extraction
# of the sixth pass's routed database, and repairs as the sixth does (eco7_settings.tcl, unit_eco_part_stage.tcl).
UNIT_ECO7_PARASITICS = $(UNIT_BUILD)/eco7_signoff/parasitics

ifeq ($(call unit_rules,eco7),1)
$(UNIT_ECO7_PARASITICS)/SS.spef: $(UNIT_BUILD)/eco6.odb
	signoff run signoff/vcq_unit.toml --only parasitics -D unit_odb=$< -D part_views=$(UNIT_VIEWS) --out $(UNIT_BUILD)/eco7_signoff \
	  -j $(NUM_CORES)

$(UNIT_ECO7_PARASITICS)/FF.spef: $(UNIT_ECO7_PARASITICS)/SS.spef ;

$(UNIT_BUILD)/eco7.digest: $(UNIT_BUILD)/eco6.odb $(UNIT_ECO7_PARASITICS)/SS.spef $(UNIT_ECO7_PARASITICS)/FF.spef $(UNIT_CORNER_VIEWS) \
                           flow/tcl/eco.tcl flow/tcl/unit_eco_budgets.tcl flow/tcl/unit_eco_part_stage.tcl flow/tcl/corners.tcl \
                           $(UNIT_CONSTRAINTS) $(UNIT_SETTINGS) $(UNIT_CLOSURE) $(UNIT_ECO_SETTINGS) flow/vcq_unit/eco2_settings.tcl \
                           flow/vcq_unit/eco6_settings.tcl flow/vcq_unit/eco7_settings.tcl FORCE
	$(call digest,$(UNIT_VT) $(PART_DONT_USE))

$(UNIT_BUILD)/eco7.odb: $(UNIT_BUILD)/eco7.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_ECO_SETTINGS=flow/vcq_unit/eco7_settings.tcl VCQ_ECO_INPUT=$(UNIT_BUILD)/eco6.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(UNIT_ECO7_PARASITICS) openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/eco7.log flow/tcl/eco.tcl
endif

# the top is finished from its seventh ECO's database
$(UNIT_BUILD)/final.digest: $(UNIT_BUILD)/eco7.odb flow/tcl/finish.tcl $(UNIT_CLOSURE) FORCE
	$(call digest)

$(UNIT_BUILD)/final.odb: $(UNIT_BUILD)/final.digest
	$(ROUTE_SLOT) $(UNIT_ENV) VCQ_FINISH_DB=$(UNIT_BUILD)/eco7.odb openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/finish.log flow/tcl/finish.tcl

$(UNIT_BUILD)/final.def $(UNIT_BUILD)/final.v $(UNIT_BUILD)/final.spef: $(UNIT_BUILD)/final.odb ;

# the partitions' layout comes from their own stream, whose sram cells are empty since the kit has no layout for them
$(UNIT_BUILD)/gds.digest: $(UNIT_BUILD)/final.def $(UNIT_LEFS) $(UNIT_GDS) flow/stream_gds.py FORCE
	$(call digest)

$(UNIT_BUILD)/final.gds: $(UNIT_BUILD)/gds.digest
	$(PYTHON_EXE) flow/stream_gds.py --def $(UNIT_BUILD)/final.def --top vcq_unit --out $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(UNIT_LEFS)) $(addprefix --gds ,$(UNIT_GDS)) \
	  --allow-empty 'fakeram.*' > $(UNIT_BUILD)/logs/stream.log

# functional timing after the tree and on the final layout, one corner a session as sign-off reads it
.PHONY: unit-cts-timing unit-final-timing

unit-cts-timing: $(UNIT_BUILD)/reports/cts_slow.rpt $(UNIT_BUILD)/reports/cts_fast.rpt
unit-final-timing: $(UNIT_BUILD)/reports/final_slow.rpt $(UNIT_BUILD)/reports/final_fast.rpt

$(UNIT_BUILD)/cts_timing.digest: $(UNIT_BUILD)/cts.odb $(UNIT_CORNER_VIEWS) flow/tcl/unit_corner_timing.tcl constraints/vcq_unit_func.sdc FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/final_timing.digest: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.spef $(UNIT_CORNER_VIEWS) flow/tcl/unit_corner_timing.tcl \
                                   constraints/vcq_unit_func.sdc FORCE
	$(call digest,$(UNIT_VT))

$(UNIT_BUILD)/reports/cts_%.rpt: $(UNIT_BUILD)/cts_timing.digest
	$(UNIT_ENV) VCQ_DB=$(UNIT_BUILD)/cts.odb VCQ_STAGE=cts VCQ_CORNER=$* openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) \
	  -log $(UNIT_BUILD)/logs/cts_timing_$*.log flow/tcl/unit_corner_timing.tcl

$(UNIT_BUILD)/reports/final_%.rpt: $(UNIT_BUILD)/final_timing.digest
	$(UNIT_ENV) VCQ_DB=$(UNIT_BUILD)/final.odb VCQ_SPEF=$(UNIT_BUILD)/final.spef VCQ_STAGE=final VCQ_CORNER=$* \
	  openroad -no_init -no_splash -exit -threads $(UNIT_THREADS) -log $(UNIT_BUILD)/logs/final_timing_$*.log flow/tcl/unit_corner_timing.tcl

# the checkpoint's files, unpacked and checked against their recorded content
.PHONY: unit-checkpoint unit-checkpoint-state

unit-checkpoint-state:
	@echo "top's stages from: $(UNIT_FROM)"
	@python3 scripts/release.py state $(call unit_checkpoint_args,$(or $(UNIT_CHECKPOINT_STAGE),none)) || true

ifneq ($(UNIT_FROM),build)
UNIT_CHECKPOINT_BUILT = $(addprefix build/,$(call unit_checkpoint_files,$(UNIT_FROM)))
ifneq ($(UNIT_BUILD),build/vcq_unit)
$(error the top's checkpoint is unpacked into build/vcq_unit, not $(UNIT_BUILD))
endif

$(UNIT_CHECKPOINT_BUILT): build/%: FORCE
	python3 scripts/release.py unpack --release $(UNIT_CHECKPOINT) --build build --file $*
endif

# written from the build after STAGE, which make must find up to date with the committed files
UNIT_RUN ?=
STAGE ?=

unit-checkpoint: $(UNIT_BUILD)/$(call unit_stage_file,$(STAGE)) $(UNIT_BUILD)/bumps.toml
	@test -n "$(UNIT_RUN)" || { echo "unit-checkpoint: name the run, UNIT_RUN=..." >&2; exit 1; }
	@test -n "$(filter $(STAGE),$(UNIT_CHECKPOINT_STAGES))" || { echo "unit-checkpoint: STAGE is one of $(UNIT_CHECKPOINT_STAGES)" >&2; exit 1; }
	@git diff --quiet HEAD -- flow constraints rtl signoff designs $(PART_RELEASE) || { echo "unit-checkpoint: uncommitted changes" >&2; exit 1; }
	python3 scripts/release.py pack $(call unit_checkpoint_args,$(STAGE)) --build build --file $(call unit_checkpoint_files,$(STAGE)) \
	  --run $(UNIT_RUN) --commit $$(git rev-parse --short HEAD) --stage $(STAGE)

