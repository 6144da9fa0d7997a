.DEFAULT_GOAL := place

include tools/synth.mk
include tools/layout.mk
include tools/views.mk
include tools/equiv.mk
include tools/checks.mk
include tools/scan.mk
include tools/flat.mk
include checks.mk

.PHONY: place
place: place-rxlane place-rxfab pictures

# CONTINUOUS INTEGRATION
# CI runs the bench, coverage and mutants of both levels. The lane is the main partition:
# CI takes it through placement, proves the placed netlist against the RTL and holds it to
# the floorplan. The top is judged from its synthesized netlist, with the lane as a black
# box.
CI_DIR := build/ci
SIGNOFF_CORES ?= 8

.PHONY: ci check-floorplan-rxlane check-floorplan-rxfab
check-floorplan-rxlane: $(LANE_DIR)/3_place.odb
	cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxlane \
	  DEF_FILE=$(LANE_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan
check-floorplan-rxfab: $(TOP_DIR)/3_place.odb
	cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxfab \
	  BLOCK_LEF_FILES=$(LANE_DIR)/rxlane.lef DEF_FILE=$(TOP_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan

# The bench, coverage and mutant runs of both levels go side by side, to keep CI near 20
# minutes.
CI_BENCH_CHECKS = lock,design,bench,coverage,mutants
CI_BENCH_CORES ?= 5
.PHONY: ci-bench-rxfab ci-bench-rxlane
ci-bench-rxfab:
	signoff run signoff/rxfab.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_DIR)/rxfab
ci-bench-rxlane:
	signoff run signoff/rxlane.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_DIR)/rxlane

ci:
	scripts/run_checks $(CI_DIR) \
	  "lock=signoff lock" \
	  "bench=$(MAKE) -j 2 --output-sync ci-bench-rxfab ci-bench-rxlane" \
	  "rxlane-place=$(MAKE) place-rxlane" \
	  "rxlane-equivalence=$(MAKE) equiv-rxlane-place" \
	  "rxlane-early=signoff run signoff/rxlane.toml --early $(LANE_DIR)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxlane-early" \
	  "rxfab-early=$(MAKE) synth-rxfab && signoff run signoff/rxfab.toml --early $(SYNTH_DIR)/rxfab/synth.v -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxfab-early" \
	  "rxlane-floorplan=$(MAKE) check-floorplan-rxlane" \
	  "floorplan-check-bad-input=$(MAKE) test-check-floorplan" \
	  "floorplan-check-missing-island=$(MAKE) test-check-floorplan-island"

# SIGN-OFF
# Both levels from the committed files to GDS, the hand-off views and their check, the
# release sign-off of the lane and the top, and the project's own checks. It runs outside CI.
.PHONY: signoff
signoff:
	scripts/run_checks build/signoff-all \
	  "rxlane-layout=$(MAKE) gds-rxlane views-rxlane" \
	  "rxfab-layout=$(MAKE) gds-rxfab views" \
	  "views-check=$(MAKE) check-views" \
	  "rxlane-signoff=signoff run signoff/rxlane.toml --release -j $(SIGNOFF_CORES)" \
	  "rxfab-signoff=signoff run signoff/rxfab.toml --release -j $(SIGNOFF_CORES)" \
	  "power-runs=$(MAKE) -j 2 power-runs" \
	  "project-checks=$(MAKE) project-checks"

# SPARE PICTURES
# Each level's routed layout with its spare cells marked in red and, at the top, the revision
# ties in cyan.
SPARE_PICTURE_RESOLUTION_rxlane = 0.1
SPARE_PICTURE_RESOLUTION_rxfab = 0.5
runs/%_spares.png: build/%/final.def scripts/spare_picture
	scripts/spare_picture --def $< $(foreach lef,$(filter-out %tech_1x_201209.lef,$(GDS_LEF_$*)),--lef $(lef)) \
	  --resolution $(SPARE_PICTURE_RESOLUTION_$*) --out $@

# RECORD
# The release's record check compares the main figures with runs/signoff.csv, which only a
# whole run of its own may write. After a change that moves them, run this and commit the file.
.PHONY: signoff-record
signoff-record:
	signoff run signoff/rxlane.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/rxfab.toml --record -j $(SIGNOFF_CORES)
