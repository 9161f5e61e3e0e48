# static drop over the hierarchy: the top's at each partition's feed sites plus the partition's own
IR_WHOLE_TOP ?= build/signoff/vcq_unit
IR_WHOLE_PART ?= build/signoff/vcq_part
IR_WHOLE_LEF ?= $(UNIT_VIEWS)/vcq_part.lef
IR_WHOLE_OUT ?= build/own-checks/ir_whole

# 21 mV per rail at 1.25 times the virus power, which both levels are analysed at, from a 0.7 V supply
IR_WHOLE = python3 scripts/ir_whole.py --partition $(IR_WHOLE_PART) --lef $(IR_WHOLE_LEF) \
           --instances $(addprefix u_part,0 1 2 3 4 5 6 7) --supply 0.7 --scale 1.25 --limit-mv 21

.PHONY: ir-whole ir-whole-fails

ir-whole:
	@mkdir -p $(IR_WHOLE_OUT)
	set -o pipefail; $(IR_WHOLE) --top $(IR_WHOLE_TOP) | tee $(IR_WHOLE_OUT)/ir_whole.log

# The top's solution gets 15 mV more drop at u_part3 on VDD and loses the node of u_part5 on VSS. Then one
# column is renamed, and last the abstract loses its VSS feed boxes.
IR_WHOLE_BAD = $(IR_WHOLE_OUT)/bad

ir-whole-fails:
	rm -rf $(IR_WHOLE_BAD)
	mkdir -p $(IR_WHOLE_BAD)/top/ir $(IR_WHOLE_BAD)/top/layout
	ln -s $(abspath $(IR_WHOLE_TOP)/layout/final.def) $(IR_WHOLE_BAD)/top/layout/final.def
	cp $(IR_WHOLE_TOP)/ir/VDD.tcl $(IR_WHOLE_TOP)/ir/VSS.tcl $(IR_WHOLE_BAD)/top/ir
	awk -F, -v OFS=, '$$1 == "u_part3" {$$6 = sprintf("%.6f", $$6 - 0.015)} 1' $(IR_WHOLE_TOP)/ir/VDD.voltage.csv \
	  > $(IR_WHOLE_BAD)/top/ir/VDD.voltage.csv
	grep -v '^u_part5,' $(IR_WHOLE_TOP)/ir/VSS.voltage.csv > $(IR_WHOLE_BAD)/top/ir/VSS.voltage.csv
	! $(IR_WHOLE) --top $(IR_WHOLE_BAD)/top > $(IR_WHOLE_BAD)/drop.log
	grep -E '^ir_whole: FAIL|^own checks:' $(IR_WHOLE_BAD)/drop.log
	grep -q '^ir_whole: FAIL  u_part3/VDD: .* over the limit of 21 mV' $(IR_WHOLE_BAD)/drop.log
	grep -q '^ir_whole: FAIL  u_part5/VSS: the top.s solution has no voltage' $(IR_WHOLE_BAD)/drop.log
	sed -i '1s/,Voltage$$/,Volts/' $(IR_WHOLE_BAD)/top/ir/VSS.voltage.csv
	! $(IR_WHOLE) --top $(IR_WHOLE_BAD)/top > $(IR_WHOLE_BAD)/columns.log
	cat $(IR_WHOLE_BAD)/columns.log
	grep -q '^ir_whole: FAIL  inputs: .*VSS.voltage.csv has the columns' $(IR_WHOLE_BAD)/columns.log
	sed '/^ *PIN VSS$$/,/^ *END VSS$$/{/RECT/d}' $(IR_WHOLE_LEF) > $(IR_WHOLE_BAD)/no_feeds.lef
	! $(IR_WHOLE) --top $(IR_WHOLE_TOP) --lef $(IR_WHOLE_BAD)/no_feeds.lef > $(IR_WHOLE_BAD)/feeds.log
	cat $(IR_WHOLE_BAD)/feeds.log
	grep -q '^ir_whole: FAIL  inputs: .*no feed box on supply pin VSS' $(IR_WHOLE_BAD)/feeds.log
