# hand-off views of both levels from their final databases
HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

HANDOFF_FILES = $(foreach design,vcq_part vcq_unit,$(addprefix $(HANDOFF)/$(design),.gds .lef .v _physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vcq_part_$(corner).lib $(HANDOFF)/vcq_unit_$(corner).lib)

.PHONY: handoff

handoff: $(HANDOFF_FILES) $(HANDOFF)/README

# layout: the top's stream already holds the partition's, with the sram cells empty as in the partition's own
$(HANDOFF)/vcq_part.gds: $(PART_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vcq_unit.gds: $(UNIT_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the partition's abstract and timing models are those of its final views, which the top was built with
$(HANDOFF)/vcq_part.lef: $(PART_FINAL_VIEWS)/vcq_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vcq_part_%.lib: $(PART_FINAL_VIEWS)/vcq_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's timing models, one corner a session on the partition's view of that corner
$(HANDOFF)/vcq_unit_%.lib: $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.spef $(PART_FINAL_VIEWS)/vcq_part_%.lib \
                           constraints/vcq_unit_flow.sdc constraints/vcq_unit_func.sdc flow/tcl/unit_views.tcl
	@mkdir -p $(HANDOFF)/logs
	VCQ_VIEWS_DB=$(UNIT_BUILD)/final.odb VCQ_VIEWS_SPEF=$(UNIT_BUILD)/final.spef VCQ_PART_VIEWS=$(PART_FINAL_VIEWS) \
	  VCQ_CORNER=$* VCQ_VT="$(UNIT_VT)" VCQ_MACRO_LIBS="$(HANDOFF_SRAM_LIBS)" VCQ_SDC=constraints/vcq_unit_flow.sdc \
	  VCQ_MODEL=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/vcq_unit_$*_lib.log flow/tcl/unit_views.tcl

# netlists and parasitics, and the top's abstract, one session a level
handoff_session = @mkdir -p $(HANDOFF)/logs; \
	VCQ_HANDOFF_DB=$(1) VCQ_DESIGN=$(2) VCQ_ABSTRACT=$(3) VCQ_HANDOFF=$(HANDOFF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/$(2).log flow/tcl/handoff.tcl

$(HANDOFF)/vcq_part.v: $(PART_BUILD)/final.odb flow/tcl/handoff.tcl
	$(call handoff_session,$<,vcq_part,0)

$(HANDOFF)/vcq_unit.v: $(UNIT_BUILD)/final.odb flow/tcl/handoff.tcl
	$(call handoff_session,$<,vcq_unit,1)

$(HANDOFF)/vcq_part_physical.v $(HANDOFF)/vcq_part_slow.spef: $(HANDOFF)/vcq_part.v ;

$(HANDOFF)/vcq_unit_physical.v $(HANDOFF)/vcq_unit_slow.spef $(HANDOFF)/vcq_unit.lef: $(HANDOFF)/vcq_unit.v ;

$(HANDOFF)/%_typical.spef: $(HANDOFF)/%_slow.spef
	ln -f $< $@

$(HANDOFF)/%_fast.spef: $(HANDOFF)/%_slow.spef
	ln -f $< $@

# constraints of each mode as the timer reads them on the final netlist and its parasitics
handoff_sdc = @mkdir -p $(HANDOFF)/logs; \
	VCQ_NETLIST=$(HANDOFF)/$(1).v VCQ_DESIGN=$(1) VCQ_SPEF=$(HANDOFF)/$(1)_slow.spef VCQ_SDC=constraints/$(1)_$(2).sdc \
	  VCQ_VT="$(3)" VCQ_MACRO_LIBS="$(4)" VCQ_OUT=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(HANDOFF_STA) flow/tcl/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_sdc.log

$(HANDOFF)/vcq_part_%.sdc: $(HANDOFF)/vcq_part.v $(HANDOFF)/vcq_part_slow.spef constraints/vcq_part_%.sdc flow/tcl/handoff_sdc.tcl
	$(call handoff_sdc,vcq_part,$*,$(PART_VT),$(HANDOFF_SRAM_LIBS))

$(HANDOFF)/vcq_unit_%.sdc: $(HANDOFF)/vcq_unit.v $(HANDOFF)/vcq_unit_slow.spef $(PART_FINAL_VIEWS)/vcq_part_slow.lib \
                           constraints/vcq_unit_%.sdc flow/tcl/handoff_sdc.tcl
	$(call handoff_sdc,vcq_unit,$*,$(UNIT_VT),$(PART_FINAL_VIEWS)/vcq_part_slow.lib)

$(HANDOFF)/README: FORCE
	@mkdir -p $(@D)
	printf '%s\n' \
	  'Mombasa-VCQ hand-off views' \
	  '' \
	  'The views of vcq_unit and of its partition vcq_part are written from the final databases' \
	  '$(abspath $(UNIT_BUILD))/final.odb and $(abspath $(PART_BUILD))/final.odb.' \
	  '' \
	  '  vcq_unit.gds, vcq_part.gds          layout; vcq_unit.gds holds vcq_part and places it 8 times' \
	  '  vcq_unit.lef, vcq_part.lef          abstracts; the supply pins of vcq_part are the feed sites of the top M7 straps' \
	  '  vcq_unit_slow.lib, _typical.lib, _fast.lib   timing models of vcq_unit at SS, TT and FF' \
	  '  vcq_part_slow.lib, _typical.lib, _fast.lib   timing models of vcq_part at SS, TT and FF' \
	  '  NAME.v                              netlist without fill, tap and decap cells' \
	  '  NAME_physical.v                     netlist with every cell and the supply pins' \
	  '  NAME_slow.spef, _typical.spef, _fast.spef    extracted parasitics' \
	  '  NAME_func.sdc, NAME_shift.sdc       constraints of the functional and the scan shift mode' \
	  '' \
	  'vcq_unit.v instantiates vcq_part as u_part0 to u_part7. A flat analysis reads vcq_part.v with it, and' \
	  'the SPEF of vcq_part once for each of those instances. The ASAP7 extraction rules have one corner, so' \
	  'the three SPEF files of a level are one extraction. The SDC files are written by the timer from the' \
	  'constraints of the project. The port delays of vcq_unit hold the mean clock arrival of its layout at SS,' \
	  'added to each input delay and taken from each output delay; those of vcq_part count from the register' \
	  'clock pin named by -reference_pin, the one nearest the mean clock arrival of its layout.' \
	  '' \
	  'The timing models of vcq_unit hold mode func and are written on the models of vcq_part of the same' \
	  'corner, without derates. Their arcs include the clock tree of the unit, so they must be read with a' \
	  'propagated clock. With an ideal clock the timer takes the clock tree delay of the model off each check.' \
	  '' \
	  'Estimates: the SRAMs (fakeram7_64x256, fakeram_256x64) have a typical timing model only, which is used' \
	  'at every corner. The timing models vcq_part_slow.lib and vcq_part_fast.lib, and every arc of' \
	  'vcq_part_typical.lib that passes through an SRAM, are therefore estimates. The models of vcq_unit are' \
	  'written on those of vcq_part and share their estimates. The kit has no layout for the SRAMs, so their' \
	  'cells are empty in both GDS files.' > $@
