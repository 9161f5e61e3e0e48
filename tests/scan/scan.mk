FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 2
SCAN_SEED ?= 1

# the final netlists by default, or those written from the stitched databases below
SCAN_PART_NETLIST ?= build/vcq_part/final.v
SCAN_UNIT_NETLIST ?= build/vcq_unit/final.v
SCAN_PART_DIR ?= $(SCAN_BUILD)/part
SCAN_UNIT_DIR ?= $(SCAN_BUILD)/unit
SCAN_PART_ODB ?= build/vcq_part/stitched.odb
SCAN_UNIT_ODB ?= build/vcq_unit/stitched.odb

SCAN_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT,\
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
SCAN_MODELS = $(SCAN_BUILD)/cells.v tests/unit/ICGx1_ASAP7_75t_R.sv \
              tb/sram/bist_fault_pkg.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x64.sv
SCAN_BENCH = tests/scan/scan_shift_bench.sv
SCAN_TRACE = python3 tests/scan/scan_chains.py --liberty $(SCAN_LIBERTY)
SCAN_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: scan-shift scan-shift-part scan-shift-unit scan-shift-stitched scan-shift-fails FORCE

scan-shift: scan-shift-part scan-shift-unit

scan-shift-part: $(SCAN_PART_DIR)/shift.log

scan-shift-unit: $(SCAN_UNIT_DIR)/shift.log

FORCE:

# a netlist that changes in place or is named anew reruns its level
define scan_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The yosys models come from the typical Liberty. The clock gate has only a state table there, so it takes the
# project's own model.
$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	@echo "yosys: cell models from $(words $^) Liberty files into $@"
	@yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# partition
$(SCAN_PART_DIR)/netlist.digest: FORCE
	$(call scan_digest,$(SCAN_PART_NETLIST))

$(SCAN_PART_DIR)/chains.txt: $(SCAN_PART_DIR)/netlist.digest tests/scan/scan_chains.py tests/scan/netlist.py
	@echo "scan_chains.py: $(SCAN_PART_NETLIST)"
	@set -o pipefail; $(SCAN_TRACE) --netlist $(SCAN_PART_NETLIST) --top vcq_part --table $@ --stubs $(@D)/stubs.v \
	  | tee $(@D)/chains.rpt

# the trace runs first, though a change to the tracer alone needs no new build
$(SCAN_PART_DIR)/Vscan_part_tb: $(SCAN_PART_DIR)/netlist.digest $(SCAN_MODELS) $(SCAN_BENCH) tests/scan/scan_part_tb.sv \
                                | $(SCAN_PART_DIR)/chains.txt
	$(SCAN_VERILATOR) --top-module scan_part_tb -Mdir $(@D)/obj $(SCAN_MODELS) $(@D)/stubs.v $(SCAN_PART_NETLIST) \
	  $(SCAN_BENCH) tests/scan/scan_part_tb.sv > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }
	cp $(@D)/obj/Vscan_part_tb $@

$(SCAN_PART_DIR)/shift.log: $(SCAN_PART_DIR)/Vscan_part_tb $(SCAN_PART_DIR)/chains.txt
	set -o pipefail; $< +chains=$(@D)/chains.txt +seed=$(SCAN_SEED) | tee $@.new
	grep -Eq '^scan: [0-9]+ passed, 0 failed' $@.new
	mv $@.new $@

# Top, with the partition's netlist in each of its eight instances. Flattened, the nine netlists kept Verilator
# busy for more than 10 minutes without an end, so the partition is built once as a hierarchical block.
$(SCAN_UNIT_DIR)/netlist.digest: FORCE
	$(call scan_digest,$(SCAN_UNIT_NETLIST) $(SCAN_PART_NETLIST))

$(SCAN_UNIT_DIR)/chains.txt: $(SCAN_UNIT_DIR)/netlist.digest tests/scan/scan_chains.py tests/scan/netlist.py
	@echo "scan_chains.py: $(SCAN_UNIT_NETLIST) with $(SCAN_PART_NETLIST)"
	@set -o pipefail; $(SCAN_TRACE) --block $(SCAN_PART_NETLIST) --netlist $(SCAN_UNIT_NETLIST) --top vcq_unit \
	  --table $@ --stubs $(@D)/stubs.v | tee $(@D)/chains.rpt

$(SCAN_UNIT_DIR)/Vscan_unit_tb: $(SCAN_UNIT_DIR)/netlist.digest $(SCAN_MODELS) $(SCAN_BENCH) tests/scan/scan_unit_tb.sv \
                                tests/scan/scan_unit.vlt | $(SCAN_UNIT_DIR)/chains.txt
	$(SCAN_VERILATOR) --hierarchical --top-module scan_unit_tb -Mdir $(@D)/obj tests/scan/scan_unit.vlt $(SCAN_MODELS) \
	  $(@D)/stubs.v $(SCAN_PART_NETLIST) $(SCAN_UNIT_NETLIST) $(SCAN_BENCH) tests/scan/scan_unit_tb.sv \
	  > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }
	cp $(@D)/obj/Vscan_unit_tb $@

$(SCAN_UNIT_DIR)/shift.log: $(SCAN_UNIT_DIR)/Vscan_unit_tb $(SCAN_UNIT_DIR)/chains.txt
	set -o pipefail; $< +chains=$(@D)/chains.txt +seed=$(SCAN_SEED) | tee $@.new
	grep -Eq '^scan: [0-9]+ passed, 0 failed' $@.new
	mv $@.new $@

# netlists of the stitched databases, for a check before routing
$(SCAN_BUILD)/stitched/vcq_part.v: $(SCAN_PART_ODB)
	@mkdir -p $(@D)
	VCQ_ODB=$< VCQ_NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl

$(SCAN_BUILD)/stitched/vcq_unit.v: $(SCAN_UNIT_ODB)
	@mkdir -p $(@D)
	VCQ_ODB=$< VCQ_NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl

scan-shift-stitched: $(SCAN_BUILD)/stitched/vcq_part.v $(SCAN_BUILD)/stitched/vcq_unit.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift \
	  SCAN_PART_NETLIST=$(SCAN_BUILD)/stitched/vcq_part.v SCAN_UNIT_NETLIST=$(SCAN_BUILD)/stitched/vcq_unit.v \
	  SCAN_PART_DIR=$(SCAN_BUILD)/stitched/part SCAN_UNIT_DIR=$(SCAN_BUILD)/stitched/unit

# Two broken copies of the partition must fail. A cut link must stop the trace, and a flop whose scan enable is
# tied low passes the trace, so the shift itself must catch it.
$(SCAN_BUILD)/cut/vcq_part.v: $(SCAN_PART_NETLIST) tests/scan/break_chain.py
	@mkdir -p $(@D)
	python3 tests/scan/break_chain.py cut $< $@

$(SCAN_BUILD)/hold/vcq_part.v: $(SCAN_PART_NETLIST) tests/scan/break_chain.py
	@mkdir -p $(@D)
	python3 tests/scan/break_chain.py hold $< $@

# The hold copy's trace table goes too, so that its trace runs again and writes the report that is read below:
# on a second run with the same netlists the table was up to date, the report gone, and the check failed on it.
scan-shift-fails: $(SCAN_BUILD)/cut/vcq_part.v $(SCAN_BUILD)/hold/vcq_part.v
	rm -f $(SCAN_BUILD)/cut/chains.rpt $(SCAN_BUILD)/hold/chains.rpt $(SCAN_BUILD)/hold/chains.txt \
	  $(SCAN_BUILD)/hold/shift.log.new
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-part \
	  SCAN_PART_NETLIST=$(SCAN_BUILD)/cut/vcq_part.v SCAN_PART_DIR=$(SCAN_BUILD)/cut
	grep -Eq '^ERROR chain [0-9]+: .* reaches no scan input' $(SCAN_BUILD)/cut/chains.rpt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-part \
	  SCAN_PART_NETLIST=$(SCAN_BUILD)/hold/vcq_part.v SCAN_PART_DIR=$(SCAN_BUILD)/hold
	grep -q '^scan chains: PASS' $(SCAN_BUILD)/hold/chains.rpt
	grep -Eq '^scan: [0-9]+ passed, [1-9][0-9]* failed' $(SCAN_BUILD)/hold/shift.log.new
	@echo "scan-shift-fails: both broken copies were rejected"
