BIST_BUILD ?= build/bist
BIST_THREADS ?= 4
BIST_PART_NETLIST ?= build/vcq_part/final.v
BIST_UNIT_NETLIST ?= build/vcq_unit/final.v

BIST_MODELS = $(SCAN_BUILD)/cells.v tests/unit/ICGx1_ASAP7_75t_R.sv \
              tb/sram/bist_fault_pkg.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x64.sv
BIST_SOURCES = tb/vcq_tb_jtag.sv tests/bist/bist_unit_tb.sv
BIST_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(BIST_THREADS) -Wno-fatal -Wno-lint -Wno-style

# Planted faults, as instance:address:bit:value for a stuck bit and
# instance:aggressor address:bit:value:victim address:bit:value for a coupling fault. Each partition is a block
# of its own in the build, so its SRAMs are named u_part<p>.vcq_part.u_<sram>/u_ram.
BIST_FAULTS = +bist_stuck0=u_part0.vcq_part.u_tail0/:5:200:0 \
              +bist_stuck1=u_part2.vcq_part.u_page1/:255:63:1 \
              +bist_coupling0=u_part3.vcq_part.u_tail1/:50:0:1:9:255:0 \
              +bist_coupling1=u_part5.vcq_part.u_page0/:40:7:1:12:7:1 \
              +bist_coupling2=u_part7.vcq_part.u_tail1/:3:100:0:60:31:0

# SRAMs 0, 10, 15, 21 and 31
BIST_FAULTS_EXPECT = 80208401

.PHONY: bist bist-fails

bist: $(BIST_BUILD)/clean.log $(BIST_BUILD)/checkerboard.log $(BIST_BUILD)/faults.log

$(BIST_BUILD)/netlist.digest: FORCE
	$(call scan_digest,$(BIST_UNIT_NETLIST) $(BIST_PART_NETLIST))

# fillers and taps have no pins and no Liberty function
$(BIST_BUILD)/stubs.v: $(BIST_BUILD)/netlist.digest
	grep -ohE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' $(BIST_UNIT_NETLIST) $(BIST_PART_NETLIST) | awk '{print $$1}' | sort -u \
	  | awk '{print "module " $$1 ";\nendmodule"}' > $@

# the partition is built once as a hierarchical block, as in the scan shift simulation
$(BIST_BUILD)/Vbist_unit_tb: $(BIST_BUILD)/netlist.digest $(BIST_BUILD)/stubs.v $(BIST_MODELS) $(BIST_SOURCES) \
                             tests/scan/scan_unit.vlt
	/usr/bin/time -v -o $(@D)/verilator.time $(BIST_VERILATOR) --hierarchical --top-module bist_unit_tb \
	  -Mdir $(@D)/obj tests/scan/scan_unit.vlt $(BIST_MODELS) $(@D)/stubs.v $(BIST_PART_NETLIST) \
	  $(BIST_UNIT_NETLIST) $(BIST_SOURCES) > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }
	cp $(@D)/obj/Vbist_unit_tb $@

$(BIST_BUILD)/clean.log: $(BIST_BUILD)/Vbist_unit_tb
	set -o pipefail; /usr/bin/time -v -o $(@D)/clean.time $< +run=clean +background=0 +expect=00000000 | tee $@.new
	grep -q '^bist: PASS' $@.new
	mv $@.new $@

$(BIST_BUILD)/checkerboard.log: $(BIST_BUILD)/Vbist_unit_tb
	set -o pipefail; /usr/bin/time -v -o $(@D)/checkerboard.time $< +run=checkerboard +background=2 +expect=00000000 \
	  | tee $@.new
	grep -q '^bist: PASS' $@.new
	mv $@.new $@

$(BIST_BUILD)/faults.log: $(BIST_BUILD)/Vbist_unit_tb
	set -o pipefail; /usr/bin/time -v -o $(@D)/faults.time $< +run=faults +background=0 +expect=$(BIST_FAULTS_EXPECT) \
	  $(BIST_FAULTS) | tee $@.new
	grep -q '^bist: PASS' $@.new
	mv $@.new $@

# The same faults, but the coupling fault of partition 3 expected in its tail 0 (SRAM 12) instead of its tail 1
# (SRAM 15), must fail and name both SRAMs.
bist-fails: $(BIST_BUILD)/Vbist_unit_tb
	set -o pipefail; $< +run=wrong_sram +background=0 +expect=80201401 $(BIST_FAULTS) | tee $(BIST_BUILD)/wrong_sram.log
	! grep -q '^bist: PASS' $(BIST_BUILD)/wrong_sram.log
	grep -q '^bist: ERROR fail flags $(BIST_FAULTS_EXPECT) differ from the expected 80201401 in SRAMs 00009000' \
	  $(BIST_BUILD)/wrong_sram.log
	@echo "bist-fails: the run with the wrong SRAM expected was rejected"
