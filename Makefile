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
# The lane is the main partition: CI takes it through placement, proves the placed netlist
# against the RTL and holds it to the floorplan. The top is judged from its synthesized
# netlist, with the lane as a black box.
CI_DIR := build/ci
SIGNOFF_CORES ?= 8

.PHONY: ci check-floorplan-rxlane
check-floorplan-rxlane: $(LANE_DIR)/3_place.odb
	cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxlane \
	  DEF_FILE=$(LANE_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan

ci:
	scripts/run_checks $(CI_DIR) \
	  "lock=signoff lock" \
	  "rxfab-bench=signoff run signoff/rxfab.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxfab" \
	  "rxlane-bench=signoff run signoff/rxlane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxlane" \
	  "rxlane-place=$(MAKE) place-rxlane" \
	  "rxlane-equivalence=$(MAKE) equiv-rxlane-place" \
	  "rxlane-early=signoff run signoff/rxlane.toml --early $(LANE_DIR)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxlane-early" \
	  "rxfab-early=$(MAKE) synth-rxfab && signoff run signoff/rxfab.toml --early $(SYNTH_DIR)/rxfab/synth.v -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxfab-early" \
	  "rxlane-floorplan=$(MAKE) check-floorplan-rxlane" \
	  "floorplan-check-bad-input=$(MAKE) test-check-floorplan"

# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off of the lane, of the top, and
# the project's own checks. It runs outside CI.
.PHONY: signoff
signoff:
	scripts/run_checks build/signoff-all \
	  "rxlane-layout=$(MAKE) gds-rxlane views-rxlane" \
	  "rxfab-layout=$(MAKE) gds-rxfab views" \
	  "rxlane-signoff=signoff run signoff/rxlane.toml -j $(SIGNOFF_CORES)" \
	  "rxfab-signoff=signoff run signoff/rxfab.toml -j $(SIGNOFF_CORES)" \
	  "power-runs=$(MAKE) -j 2 power-runs" \
	  "project-checks=$(MAKE) project-checks"
