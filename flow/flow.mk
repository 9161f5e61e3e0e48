FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Detailed routing, the ECOs and the finish take 14 to 24 GB each, and two of them side by side ran the machine out
# of memory (the partition's route beside the top's ECO, twice), so they take turns on one lock per machine.
ROUTE_LOCK_FILE ?= /tmp/mombasa-vcq-route.lock
ROUTE_SLOT = flock $(ROUTE_LOCK_FILE) env

# a stage reruns only when the digest of its inputs changes, whatever their dates
define digest
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

include flow/part.mk
include flow/unit.mk
