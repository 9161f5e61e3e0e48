PART_CONFIG ?= flow/vcq_part/config.mk
PART_SETTINGS ?= flow/vcq_part/settings.tcl
PART_CLOSURE ?= flow/vcq_part/closure.tcl
PART_ECO_SETTINGS ?= flow/vcq_part/eco_settings.tcl
PART_BUILD ?= build/vcq_part
PART_ORFS = $(PART_BUILD)/orfs
PART_RESULTS = $(PART_ORFS)/results/asap7/vcq_part/base
PART_REPORTS = $(PART_ORFS)/reports/asap7/vcq_part/base
PART_VT = $(shell sed -n "s/^export ASAP7_USE_VT *= *//p" flow/vcq_part/config.mk)
PART_RTL = $(sort $(wildcard rtl/lib/*.sv rtl/part/*.sv))

# the platform sets its own list, so this one must come from the command line
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PART_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
           VCQ_DESIGN=vcq_part \
           VCQ_BUILD=$(PART_BUILD) \
           VCQ_SETTINGS=$(PART_SETTINGS) \
           VCQ_CLOSURE=$(PART_CLOSURE) \
           VCQ_ECO_SETTINGS=$(PART_ECO_SETTINGS) \
           VCQ_VT="$(PART_VT)" \
           VCQ_MACROS="fakeram7_64x256 fakeram_256x64" \
           VCQ_SDC=constraints/vcq_part_flow.sdc \
           VCQ_DONT_USE="$(PART_DONT_USE)"
# the partition's stages repeat exactly only at one thread count, the one its runs were made with
PART_THREADS = 6
PART_OPENROAD = $(PART_ENV) openroad -no_init -no_splash -exit -threads $(PART_THREADS)

.PHONY: part-synth part-floorplan part-pdn part-global-place part-stitch part-place part-sources part-ci part-early check-floorplan check-floorplan-fails FORCE

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.odb
part-pdn: $(PART_BUILD)/pdn.odb
part-global-place: $(PART_BUILD)/global_place.odb
part-stitch: $(PART_BUILD)/stitched.odb
part-place: $(PART_BUILD)/placed.odb

define openroad_stage
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/$(2).log $(1)
endef

# The partition's layout is made by the stages below (PART_FROM=build), or unpacked from its release in the
# repository (PART_FROM=release) when the release's digest of inputs matches the checkout's (flow/release.mk).
# The release's inputs are every file that the partition's stages read, the variables that reach them, the
# tools' versions and the platform's file list; as in the stages' own digests, the rules' text is not one.
PART_RELEASE = release/vcq_part
PART_RELEASE_SOURCES = $(sort $(PART_RTL) $(wildcard flow/vcq_part/*) flow/stream_gds.py \
                       $(or $(UNIT_SETTINGS),flow/vcq_unit/settings.tcl) \
                       $(filter-out flow/tcl/unit_% flow/tcl/handoff%,$(wildcard flow/tcl/*.tcl)) \
                       $(wildcard constraints/vcq_part_*.sdc) $(wildcard signoff/vcq_part*.toml) designs/vcq_part.json)
PART_RELEASE_VARS = PART_THREADS=$(PART_THREADS) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
                    'PART_DONT_USE=$(PART_DONT_USE)' 'PART_VT=$(PART_VT)' PART_BUILD=$(PART_BUILD)
PART_RELEASE_ARGS = --release $(PART_RELEASE) --source $(PART_RELEASE_SOURCES) --var $(PART_RELEASE_VARS)
ifndef PART_FROM
PART_RELEASE_STATE := $(shell python3 scripts/release.py state $(PART_RELEASE_ARGS))
PART_FROM = $(if $(filter current,$(PART_RELEASE_STATE)),release,build)
endif

ifeq ($(PART_FROM),build)

$(PART_BUILD)/synth.digest: $(PART_CONFIG) $(PART_RTL) flow/tcl/synth_registers.tcl FORCE
	$(call digest,$(PART_DONT_USE))

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.digest
	rm -rf $(PART_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PART_CONFIG)) WORK_HOME=$(abspath $(PART_ORFS)) \
	  NUM_CORES=$(PART_THREADS) DONT_USE_CELLS="$(PART_DONT_USE)" $(abspath $(PART_RESULTS))/1_2_yosys.v
	cp $(PART_REPORTS)/synth_stat.txt $(PART_BUILD)/synth_stat.txt
	cp $(PART_RESULTS)/1_2_yosys.v $@

$(PART_BUILD)/scan.digest: $(PART_BUILD)/synth.v flow/tcl/scan.tcl flow/tcl/libraries.tcl FORCE
	$(call digest,$(PART_VT))

$(PART_BUILD)/scan.odb: $(PART_BUILD)/scan.digest
	$(call openroad_stage,flow/tcl/scan.tcl,scan)

$(PART_BUILD)/floorplan.digest: $(PART_BUILD)/scan.odb flow/tcl/part_floorplan.tcl $(PART_SETTINGS) FORCE
	$(call digest)

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.digest
	$(call openroad_stage,flow/tcl/part_floorplan.tcl,floorplan)

$(PART_BUILD)/pdn.digest: $(PART_BUILD)/floorplan.odb flow/tcl/part_pdn.tcl flow/tcl/power_sources.tcl $(PART_SETTINGS) FORCE
	$(call digest)

$(PART_BUILD)/pdn.odb: $(PART_BUILD)/pdn.digest
	$(call openroad_stage,flow/tcl/part_pdn.tcl,pdn)

$(PART_BUILD)/global_place.digest: $(PART_BUILD)/pdn.odb flow/tcl/global_place.tcl flow/tcl/libraries.tcl flow/tcl/read_constraints.tcl \
                                   constraints/vcq_part_flow.sdc constraints/vcq_part_func.sdc $(PART_SETTINGS) FORCE
	$(call digest,$(PART_VT))

$(PART_BUILD)/global_place.odb: $(PART_BUILD)/global_place.digest
	$(call openroad_stage,flow/tcl/global_place.tcl,global_place)

$(PART_BUILD)/stitch.digest: $(PART_BUILD)/global_place.odb flow/tcl/scan_stitch.tcl $(PART_SETTINGS) FORCE
	$(call digest,$(PART_VT))

$(PART_BUILD)/stitched.odb: $(PART_BUILD)/stitch.digest
	$(call openroad_stage,flow/tcl/scan_stitch.tcl,stitch)

$(PART_BUILD)/placed.digest: $(PART_BUILD)/stitched.odb flow/tcl/place.tcl flow/tcl/libraries.tcl flow/tcl/read_constraints.tcl \
                             constraints/vcq_part_flow.sdc constraints/vcq_part_func.sdc $(PART_SETTINGS) FORCE
	$(call digest,$(PART_VT))

$(PART_BUILD)/placed.odb: $(PART_BUILD)/placed.digest
	$(call openroad_stage,flow/tcl/place.tcl,place)
endif

# the feed sites are signoff's power sources for the partition, kept under signoff/ and rewritten when they move
part-sources: $(PART_BUILD)/power_sources.toml
	cmp -s $(PART_BUILD)/power_sources.toml signoff/vcq_part.sources.toml || cp $(PART_BUILD)/power_sources.toml signoff/vcq_part.sources.toml

# ci: the partition through global placement, its floorplan check and the early sign-off of its constraints
part-ci: check-floorplan part-early

PART_CHECKED ?= $(PART_BUILD)/stitched.odb

check-floorplan: $(PART_CHECKED)
	VCQ_ODB=$< VCQ_SETTINGS=$(PART_SETTINGS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

part-early: $(PART_CHECKED)
	signoff run signoff/vcq_part.toml --early $< --out $(PART_BUILD)/signoff_early -j $(NUM_CORES)

# the check must reject a floorplan with an sram turned over, a pin on the north edge and a broken chain
check-floorplan-fails: $(PART_CHECKED)
	printf '%s\n' 'read_db $<' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] {if {[[$$inst getMaster] isBlock] && [string match u_tail0* [$$inst getName]]} {$$inst setPlacementStatus PLACED; $$inst setOrient R180}}' \
	  'place_pin -pin_name rx_valid -layer M5 -location [list 20 [expr {[[$$block getDieArea] yMax] / 1000.0}]] -force_to_die_boundary' \
	  'foreach inst [$$block getInsts] {if {[string match SDFH* [[$$inst getMaster] getName]]} {[$$inst findITerm SI] disconnect; break}}' \
	  'write_db $(PART_BUILD)/bad_floorplan.odb' > $(PART_BUILD)/bad_floorplan.tcl
	openroad -no_init -no_splash -exit $(PART_BUILD)/bad_floorplan.tcl
	! VCQ_ODB=$(PART_BUILD)/bad_floorplan.odb VCQ_SETTINGS=$(PART_SETTINGS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PART_BUILD)/logs/bad_floorplan.log
	for check in sram_u_tail0_orientation pins_south scan_chains; do grep -q "FAIL  $$check:" $(PART_BUILD)/logs/bad_floorplan.log || exit 1; done

PART_VIEWS ?= $(PART_BUILD)/views

# the partition's views are written one corner a session: early ones from its placed database for the top's
# synthesis and CI, final ones from the routed database with its extracted parasitics
VIEWS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
            VCQ_BUILD=$(PART_BUILD) \
            VCQ_SETTINGS=$(UNIT_SETTINGS) \
            VCQ_VT="$(PART_VT)" \
            VCQ_MACROS="fakeram7_64x256 fakeram_256x64" \
            VCQ_SDC=constraints/vcq_part_flow.sdc

.PHONY: part-views

part-views: $(PART_VIEWS)/vcq_part.lef $(PART_VIEWS)/vcq_part_slow.lib $(PART_VIEWS)/vcq_part_typical.lib $(PART_VIEWS)/vcq_part_fast.lib

ifeq ($(PART_FROM),build)
$(PART_BUILD)/power_sources.toml: $(PART_BUILD)/pdn.odb ;

$(PART_BUILD)/views.digest: $(PART_BUILD)/placed.odb $(PART_BUILD)/power_sources.toml flow/tcl/part_views.tcl $(UNIT_SETTINGS) \
                            constraints/vcq_part_flow.sdc constraints/vcq_part_func.sdc FORCE
	$(call digest,$(PART_VT))

$(PART_VIEWS)/vcq_part_%.lib: $(PART_BUILD)/views.digest
	@mkdir -p $(PART_VIEWS)
	$(VIEWS_ENV) VCQ_VIEWS=$(PART_VIEWS) VCQ_VIEWS_DB=$(PART_BUILD)/placed.odb VCQ_CORNER=$* openroad -no_init -no_splash -exit -threads 2 -log $(PART_BUILD)/logs/views_$*.log flow/tcl/part_views.tcl

# the slow session writes the abstract too
$(PART_VIEWS)/vcq_part.lef $(PART_VIEWS)/vcq_part_latency_slow.txt: $(PART_VIEWS)/vcq_part_slow.lib ;
endif

# clock tree, routing and the final database
PART_FINAL_VIEWS ?= $(PART_BUILD)/final_views
PART_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PART_LEFS = $(PART_TECH_LEF) $(foreach vt,$(PART_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PART_GDS = $(foreach vt,$(PART_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

.PHONY: part-cts part-groute part-route part-eco part-final part-gds part-final-views

part-cts: $(PART_BUILD)/cts.odb
part-groute: $(PART_BUILD)/groute.odb
part-route: $(PART_BUILD)/routed.odb
part-eco: $(PART_BUILD)/eco2.odb
part-final: $(PART_BUILD)/final.odb
part-gds: $(PART_BUILD)/final.gds
part-final-views: $(PART_FINAL_VIEWS)/vcq_part.lef $(PART_FINAL_VIEWS)/vcq_part_slow.lib $(PART_FINAL_VIEWS)/vcq_part_typical.lib \
                  $(PART_FINAL_VIEWS)/vcq_part_fast.lib

ifeq ($(PART_FROM),build)
$(PART_BUILD)/cts.digest: $(PART_BUILD)/placed.odb flow/tcl/cts.tcl flow/tcl/cts_repair.tcl flow/tcl/scan_reorder.tcl flow/tcl/corners.tcl constraints/vcq_part_flow.sdc \
                          constraints/vcq_part_func.sdc $(PART_SETTINGS) $(PART_CLOSURE) FORCE
	$(call digest,$(PART_VT) $(PART_DONT_USE))

$(PART_BUILD)/cts.odb: $(PART_BUILD)/cts.digest
	$(call openroad_stage,flow/tcl/cts.tcl,cts)

$(PART_BUILD)/groute.digest: $(PART_BUILD)/cts.odb flow/tcl/route.tcl flow/tcl/corners.tcl constraints/vcq_part_flow.sdc \
                             constraints/vcq_part_func.sdc $(PART_SETTINGS) $(PART_CLOSURE) FORCE
	$(call digest,$(PART_VT) $(PART_DONT_USE))

$(PART_BUILD)/groute.odb: $(PART_BUILD)/groute.digest
	$(call openroad_stage,flow/tcl/route.tcl,groute)

$(PART_BUILD)/routed.digest: $(PART_BUILD)/groute.odb flow/tcl/droute.tcl $(PART_SETTINGS) $(PART_CLOSURE) FORCE
	$(call digest)

$(PART_BUILD)/routed.odb: $(PART_BUILD)/routed.digest
	$(ROUTE_SLOT) $(call openroad_stage,flow/tcl/droute.tcl,droute)

# the ECO repairs on sign-off's parasitics of the routed database
PART_ECO_PARASITICS = $(PART_BUILD)/eco_signoff/parasitics

$(PART_ECO_PARASITICS)/SS.spef: $(PART_BUILD)/routed.odb
	signoff run signoff/vcq_part.toml --only parasitics -D part_odb=$< --out $(PART_BUILD)/eco_signoff -j $(NUM_CORES)

$(PART_ECO_PARASITICS)/FF.spef: $(PART_ECO_PARASITICS)/SS.spef ;

$(PART_BUILD)/eco.digest: $(PART_BUILD)/routed.odb $(PART_ECO_PARASITICS)/SS.spef $(PART_ECO_PARASITICS)/FF.spef flow/tcl/eco.tcl \
                          flow/tcl/clock_leaf_split.tcl flow/tcl/corners.tcl constraints/vcq_part_flow.sdc \
                          constraints/vcq_part_func.sdc $(PART_SETTINGS) $(PART_CLOSURE) $(PART_ECO_SETTINGS) FORCE
	$(call digest,$(PART_VT) $(PART_DONT_USE))

$(PART_BUILD)/eco.odb: $(PART_BUILD)/eco.digest
	$(ROUTE_SLOT) $(PART_ENV) VCQ_ECO_PARASITICS=$(PART_ECO_PARASITICS) openroad -no_init -no_splash -exit -threads $(PART_THREADS) \
	  -log $(PART_BUILD)/logs/eco.log flow/tcl/eco.tcl

# The second ECO pass repairs on sign-off's parasitics of the first pass's database and routes only the nets that it
# touches. The first pass routes every net again after its repair, which cost P10 60 ps of setup at sign-off on
# the sequencer's write selects into the tail SRAM.
PART_ECO2_PARASITICS = $(PART_BUILD)/eco2_signoff/parasitics

$(PART_ECO2_PARASITICS)/SS.spef: $(PART_BUILD)/eco.odb
	signoff run signoff/vcq_part.toml --only parasitics -D part_odb=$< --out $(PART_BUILD)/eco2_signoff -j $(NUM_CORES)

$(PART_ECO2_PARASITICS)/FF.spef: $(PART_ECO2_PARASITICS)/SS.spef ;

$(PART_BUILD)/eco2.digest: $(PART_BUILD)/eco.odb $(PART_ECO2_PARASITICS)/SS.spef $(PART_ECO2_PARASITICS)/FF.spef flow/tcl/eco.tcl \
                           flow/tcl/clock_leaf_split.tcl flow/tcl/corners.tcl constraints/vcq_part_flow.sdc \
                           constraints/vcq_part_func.sdc $(PART_SETTINGS) $(PART_CLOSURE) $(PART_ECO_SETTINGS) \
                           flow/vcq_part/eco2_settings.tcl FORCE
	$(call digest,$(PART_VT) $(PART_DONT_USE))

$(PART_BUILD)/eco2.odb: $(PART_BUILD)/eco2.digest
	$(ROUTE_SLOT) $(PART_ENV) VCQ_ECO_SETTINGS=flow/vcq_part/eco2_settings.tcl VCQ_ECO_INPUT=$(PART_BUILD)/eco.odb VCQ_ECO_OUTPUT=$@ \
	  VCQ_ECO_PARASITICS=$(PART_ECO2_PARASITICS) openroad -no_init -no_splash -exit -threads $(PART_THREADS) \
	  -log $(PART_BUILD)/logs/eco2.log flow/tcl/eco.tcl

# the final database is finished from the second ECO's
$(PART_BUILD)/final.digest: $(PART_BUILD)/eco2.odb flow/tcl/finish.tcl $(PART_CLOSURE) FORCE
	$(call digest)

$(PART_BUILD)/final.odb: $(PART_BUILD)/final.digest
	$(ROUTE_SLOT) $(PART_ENV) VCQ_FINISH_DB=$(PART_BUILD)/eco2.odb openroad -no_init -no_splash -exit -threads $(PART_THREADS) \
	  -log $(PART_BUILD)/logs/finish.log flow/tcl/finish.tcl

$(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/final.spef: $(PART_BUILD)/final.odb ;

# sram layouts are not in the kit, so their cells stay empty in the stream
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $< --top vcq_part --out $@ --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(PART_LEFS)) $(addprefix --gds ,$(PART_GDS)) --allow-empty 'fakeram.*' > $(PART_BUILD)/logs/stream.log

$(PART_BUILD)/final_views.digest: $(PART_BUILD)/final.odb $(PART_BUILD)/final.spef $(PART_BUILD)/power_sources.toml \
                                  flow/tcl/part_views.tcl $(UNIT_SETTINGS) constraints/vcq_part_flow.sdc constraints/vcq_part_func.sdc FORCE
	$(call digest,$(PART_VT))

$(PART_FINAL_VIEWS)/vcq_part_%.lib: $(PART_BUILD)/final_views.digest
	@mkdir -p $(PART_FINAL_VIEWS)
	$(VIEWS_ENV) VCQ_VIEWS=$(PART_FINAL_VIEWS) VCQ_VIEWS_DB=$(PART_BUILD)/final.odb VCQ_VIEWS_SPEF=$(PART_BUILD)/final.spef \
	  VCQ_CORNER=$* openroad -no_init -no_splash -exit -threads 2 -log $(PART_BUILD)/logs/final_views_$*.log flow/tcl/part_views.tcl

$(PART_FINAL_VIEWS)/vcq_part.lef $(PART_FINAL_VIEWS)/vcq_part_latency_slow.txt: $(PART_FINAL_VIEWS)/vcq_part_slow.lib ;
endif

# Static drop of a placed, clock-tree or globally routed database at the per-instance power of a sign-off run, for
# judging grid and placement changes before routing. It is an estimate of the flow's own, not sign-off.
PART_IR_DB ?= $(PART_BUILD)/cts.odb
PART_IR_POWER ?= build/signoff/vcq_part/ir/instances.tsv
PART_IR_OUT ?= $(PART_BUILD)/ir_estimate

.PHONY: part-ir-estimate

part-ir-estimate: $(PART_IR_DB)
	@mkdir -p $(PART_IR_OUT)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VCQ_ODB=$< VCQ_POWER=$(PART_IR_POWER) VCQ_SIGNOFF_CONFIG=signoff/vcq_part.toml \
	  VCQ_SOURCES=$(PART_BUILD)/power_sources.toml VCQ_OUT=$(PART_IR_OUT) \
	  openroad -no_init -no_splash -exit -threads 1 -log $(PART_IR_OUT)/estimate.log scripts/ir_estimate.tcl
	for net in VDD VSS; do \
	  python3 scripts/ir_picture.py $(PART_IR_OUT)/$$net.voltage.csv $$([ $$net = VDD ] && echo 0.7 || echo 0) \
	    $(PART_IR_OUT)/$$net.png 500 > $(PART_IR_OUT)/$$net.picture.log || exit 1; \
	done

include flow/release.mk
