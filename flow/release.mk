# The partition's released layout: the files of its build that the top's flow, both sign-offs, the own checks and
# the handoff read, compressed under release/vcq_part with the digest of their inputs (scripts/release.py). With
# PART_FROM=release these files have no stages behind them: each is unpacked into the build folder, and its
# content is checked against the recorded one. The partition's sign-off is run on them as on a build.
PART_RELEASE_FILES = $(addprefix vcq_part/,synth.v floorplan.odb stitched.odb final.odb final.v final.gds \
                       power_sources.toml) \
                     $(foreach views,views final_views,$(addprefix vcq_part/$(views)/,vcq_part.lef \
                       $(foreach corner,slow typical fast,vcq_part_$(corner).lib vcq_part_latency_$(corner).txt)))
PART_RELEASE_BUILT = $(addprefix build/,$(PART_RELEASE_FILES))

.PHONY: part-release part-release-state part-release-fails part-unpack

part-release-state:
	@echo "partition layout from: $(PART_FROM)"
	@python3 scripts/release.py state $(PART_RELEASE_ARGS)

ifeq ($(PART_FROM),release)
ifneq ($(PART_BUILD),build/vcq_part)
$(error the partition's release is unpacked into build/vcq_part, not $(PART_BUILD))
endif

part-unpack: $(PART_RELEASE_BUILT)

$(PART_RELEASE_BUILT): build/%: FORCE
	python3 scripts/release.py unpack --release $(PART_RELEASE) --build build --file $*

part-release:
	@echo "part-release: the partition's layout is its release already (PART_FROM=release)"
else
# written from a build of the committed files, after the stages above are up to date
PART_RUN ?=

part-release: part-gds part-final-views part-views
	@test -n "$(PART_RUN)" || { echo "part-release: name the run, PART_RUN=..." >&2; exit 1; }
	@git diff --quiet HEAD -- $(PART_RELEASE_SOURCES) || { echo "part-release: uncommitted changes to the partition's sources" >&2; exit 1; }
	python3 scripts/release.py pack $(PART_RELEASE_ARGS) --build build --file $(PART_RELEASE_FILES) \
	  --run $(PART_RUN) --commit $$(git rev-parse --short HEAD)
endif

# The release's own checks, on a small release of their own: it must be current as packed, and stale once a
# variable or a source changes, and a file whose recorded content differs must not unpack.
PART_RELEASE_BAD = build/release-fails
PART_RELEASE_TRIAL = --release $(PART_RELEASE_BAD)/release --source $(PART_RELEASE_BAD)/source.txt --var THREADS=6

part-release-fails:
	rm -rf $(PART_RELEASE_BAD)
	mkdir -p $(PART_RELEASE_BAD)/build/level
	echo 'set threads 6' > $(PART_RELEASE_BAD)/source.txt
	cp signoff/vcq_part.sources.toml $(PART_RELEASE_BAD)/build/level/sources.toml
	python3 scripts/release.py pack $(PART_RELEASE_TRIAL) --build $(PART_RELEASE_BAD)/build --file level/sources.toml \
	  --run trial --commit none
	test "$$(python3 scripts/release.py state $(PART_RELEASE_TRIAL))" = current
	test "$$(python3 scripts/release.py state $(PART_RELEASE_TRIAL) THREADS=8)" = "stale: variable THREADS differs"
	echo 'set threads 8' > $(PART_RELEASE_BAD)/source.txt
	test "$$(python3 scripts/release.py state $(PART_RELEASE_TRIAL))" = "stale: source $(PART_RELEASE_BAD)/source.txt differs"
	rm $(PART_RELEASE_BAD)/build/level/sources.toml
	python3 scripts/release.py unpack $(PART_RELEASE_TRIAL) --build $(PART_RELEASE_BAD)/build --file level/sources.toml
	cmp $(PART_RELEASE_BAD)/build/level/sources.toml signoff/vcq_part.sources.toml
	python3 -c 'import json, sys; p = sys.argv[1]; m = json.load(open(p)); m["files"]["level/sources.toml"]["sha256"] = "0" * 64; \
	  json.dump(m, open(p, "w"))' $(PART_RELEASE_BAD)/release/MANIFEST.json
	rm $(PART_RELEASE_BAD)/build/level/sources.toml
	! python3 scripts/release.py unpack $(PART_RELEASE_TRIAL) --build $(PART_RELEASE_BAD)/build --file level/sources.toml \
	  2> $(PART_RELEASE_BAD)/unpack.log
	grep -q 'unpacks to a content other than the recorded one' $(PART_RELEASE_BAD)/unpack.log
	test ! -e $(PART_RELEASE_BAD)/build/level/sources.toml
