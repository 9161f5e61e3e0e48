FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_RTL ?= rtl

.PHONY: fourstate fourstate-fails

# four-state simulation in Icarus: no control output unknown after reset, at both levels
fourstate:
	tests/fourstate/fourstate.sh vcq_part $(FOURSTATE_RTL) $(FOURSTATE_BUILD)/vcq_part
	tests/fourstate/fourstate.sh vcq_unit $(FOURSTATE_RTL) $(FOURSTATE_BUILD)/vcq_unit

# The same check on RTL with one control register's reset removed at each level must fail on that register.
# The receiver's start-up credit count and the write channel's count of unanswered writes keep an unknown
# value once they have one, so it reaches rx_credit and axi_awvalid.
fourstate-fails:
	rm -rf $(FOURSTATE_BUILD)/bad
	mkdir -p $(FOURSTATE_BUILD)/bad
	cp -r $(FOURSTATE_RTL) $(FOURSTATE_BUILD)/bad/rtl
	sed -i "/^      initial_credits <= 4'(DEPTH);$$/d" $(FOURSTATE_BUILD)/bad/rtl/part/vcq_rx.sv
	! cmp -s $(FOURSTATE_RTL)/part/vcq_rx.sv $(FOURSTATE_BUILD)/bad/rtl/part/vcq_rx.sv
	! tests/fourstate/fourstate.sh vcq_part $(FOURSTATE_BUILD)/bad/rtl $(FOURSTATE_BUILD)/bad/vcq_part
	grep -q "^fourstate: rx_credit is unknown" $(FOURSTATE_BUILD)/bad/vcq_part/run.log
	cp $(FOURSTATE_RTL)/part/vcq_rx.sv $(FOURSTATE_BUILD)/bad/rtl/part/vcq_rx.sv
	sed -i "/^      outstanding <= '0;$$/d" $(FOURSTATE_BUILD)/bad/rtl/unit/vcq_axi_write.sv
	! cmp -s $(FOURSTATE_RTL)/unit/vcq_axi_write.sv $(FOURSTATE_BUILD)/bad/rtl/unit/vcq_axi_write.sv
	! tests/fourstate/fourstate.sh vcq_unit $(FOURSTATE_BUILD)/bad/rtl $(FOURSTATE_BUILD)/bad/vcq_unit
	grep -q "^fourstate: axi_awvalid is unknown" $(FOURSTATE_BUILD)/bad/vcq_unit/run.log
