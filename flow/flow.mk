FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# a stage reruns only when the digest of its inputs changes, whatever their dates
define digest
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

include flow/part.mk
include flow/unit.mk
