SHELL := /bin/bash
JOBS ?= 4
NUM_CORES ?= 8

include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include tests/bist/bist.mk
include scripts/signoff/signoff.mk
include scripts/signoff/ir_whole.mk
include formal/formal.mk

.PHONY: ci ci-function ci-part ci-unit lock bench mutants unit-early unit-tests

# ci: the function checks, the partition from its committed files through global placement and the checks of its
# release, and the early sign-off of both levels
ci: lock
	$(MAKE) -j 3 PART_FROM=build UNIT_FROM=build ci-function ci-part ci-unit

ci-function: bench mutants

ci-part: part-ci check-floorplan-fails part-release-fails

ci-unit: unit-early

lock:
	signoff lock

bench:
	signoff run signoff/vcq_part.toml --only lock,design,bench,coverage --out build/signoff/ci/vcq_part.bench -j $(JOBS)
	signoff run signoff/vcq_unit.toml --only lock,design,bench,coverage --out build/signoff/ci/vcq_unit.bench -j $(JOBS)

mutants:
	signoff run signoff/vcq_part.toml --only mutants --out build/signoff/ci/vcq_part.mutants -j $(JOBS)
	signoff run signoff/vcq_unit.toml --only mutants --out build/signoff/ci/vcq_unit.mutants -j $(JOBS)

unit-early: $(UNIT_BUILD)/synth.v part-views
	signoff run signoff/vcq_unit.toml --early $< --out build/signoff/ci/vcq_unit.early -j $(JOBS)

# unit testbenches of single modules, each with its own reference code
UNIT_TESTS = $(basename $(notdir $(filter-out tests/unit/ICGx1_ASAP7_75t_R.sv,$(wildcard tests/unit/*_tb.sv))))

unit-tests: $(addprefix build/unit-tests/,$(addsuffix .log,$(UNIT_TESTS)))

build/unit-tests/%.log: tests/unit/%.sv $(wildcard rtl/lib/*.sv rtl/part/*.sv rtl/unit/*.sv)
	@mkdir -p build/unit-tests/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module $* -Mdir build/unit-tests/$* \
	  rtl/lib/*.sv tests/unit/ICGx1_ASAP7_75t_R.sv $(wildcard rtl/part/*.sv rtl/unit/*.sv) $< > build/unit-tests/$*.build.log
	build/unit-tests/$*/V$* > $@.new
	grep -Eq '^[0-9]+ passed, 0 failed' $@.new
	mv $@.new $@

# the FIFO and link reset test again, with synchronizers that take a late change one edge later at random
unit-tests: build/unit-tests/vcq_async_fifo_late.log

build/unit-tests/vcq_async_fifo_late.log: tests/unit/vcq_async_fifo_tb.sv tb/vcq_tb_sync_late.sv tb/vcq_tb_stop_skew.sv $(wildcard rtl/lib/*.sv rtl/part/*.sv rtl/unit/*.sv)
	@mkdir -p build/unit-tests/vcq_async_fifo_late
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DVCQ_SYNC_LATE --top-module vcq_async_fifo_tb \
	  -Mdir build/unit-tests/vcq_async_fifo_late rtl/lib/*.sv tests/unit/ICGx1_ASAP7_75t_R.sv \
	  $(wildcard rtl/part/*.sv rtl/unit/*.sv) tb/vcq_tb_sync_late.sv tb/vcq_tb_stop_skew.sv $< > build/unit-tests/vcq_async_fifo_late.build.log
	build/unit-tests/vcq_async_fifo_late/Vvcq_async_fifo_tb +sync_late +episodes=0 +nominal_episodes=700 > $@.new
	grep -Eq '^[0-9]+ passed, 0 failed' $@.new
	mv $@.new $@

# sign-off: every level from its committed files to GDS, the command on each, then the project's own checks.
# Every step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-part signoff-part-run signoff-unit own-signoff

# The partition's sign-off runs beside the top's flow, which needs only the partition's final views. The top's
# rules are read by a second make once those views exist, so that it is built on them and not on the early ones.
signoff:
	status=0; \
	$(MAKE) part-gds part-final-views || status=1; \
	$(MAKE) -j 2 signoff-part-run signoff-unit || status=1; \
	$(MAKE) -k own-signoff || status=1; \
	exit $$status

signoff-part: part-gds part-final-views
	$(MAKE) signoff-part-run

signoff-part-run:
	signoff run signoff/vcq_part.toml --out build/signoff/vcq_part -j $(JOBS)

# the top is judged with the partition views that it was built with, and its rebuilt check compares the bump
# sites that the power grid gives with the committed ones (U18's sign-off errored there: unit-gds does not make them)
signoff-unit: unit-gds $(UNIT_BUILD)/bumps.toml
	signoff run signoff/vcq_unit.toml -D part_views=$(UNIT_VIEWS) --out build/signoff/vcq_unit -j $(JOBS)

own-signoff: fourstate fourstate-fails scan-shift scan-shift-fails own-checks own-checks-fails ir-whole ir-whole-fails bist bist-fails
