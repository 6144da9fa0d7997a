.DEFAULT_GOAL := place

# Patched copy of the sources for release 1.3 (see ECO SOURCE)
ECO_SOURCE = build/eco/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

include tools/synth.mk
include tools/layout.mk
include tools/views.mk
include tools/equiv.mk
include tools/checks.mk
include tools/scan.mk
include tools/flat.mk
include tools/eco.mk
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
.PHONY: ci-bench-rxfab ci-bench-rxlane ci-bench-rxfab-eco
ci-bench-rxfab:
	signoff run signoff/rxfab.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_DIR)/rxfab
ci-bench-rxlane:
	signoff run signoff/rxlane.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_DIR)/rxlane
ci-bench-rxfab-eco: $(ECO_SOURCE)/design.json
	signoff run signoff/rxfab_eco.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_DIR)/rxfab_eco

ci:
	scripts/run_checks $(CI_DIR) \
	  "lock=signoff lock" \
	  "bench=$(MAKE) -j 3 --output-sync ci-bench-rxfab ci-bench-rxlane ci-bench-rxfab-eco" \
	  "rxlane-place=$(MAKE) place-rxlane" \
	  "rxlane-equivalence=$(MAKE) equiv-rxlane-place" \
	  "rxlane-early=signoff run signoff/rxlane.toml --early $(LANE_DIR)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxlane-early" \
	  "rxfab-early=$(MAKE) synth-rxfab && signoff run signoff/rxfab.toml --early $(SYNTH_DIR)/rxfab/synth.v -j $(SIGNOFF_CORES) --out $(CI_DIR)/rxfab-early" \
	  "rxlane-floorplan=$(MAKE) check-floorplan-rxlane" \
	  "floorplan-check-bad-input=$(MAKE) test-check-floorplan" \
	  "floorplan-check-missing-island=$(MAKE) test-check-floorplan-island"

# SIGN-OFF
# Every level from the committed files to GDS through the ECO stage, the hand-off views and
# their check, then release 1.3's metal-only change on release 1.2's routed top with its own
# views. The release sign-off of the lane, of release 1.2's top and of release 1.3's, and the
# project's own checks on both tops. It runs outside CI.
.PHONY: signoff
signoff:
	scripts/run_checks build/signoff-all \
	  "rxlane-layout=$(MAKE) gds-rxlane views-rxlane" \
	  "rxfab-layout=$(MAKE) gds-rxfab views" \
	  "views-check=$(MAKE) check-views" \
	  "rxfab-eco-layout=$(MAKE) eco-source eco-synth eco-gds" \
	  "rxfab-eco-views=$(MAKE) views-eco check-views-eco" \
	  "rxlane-signoff=signoff run signoff/rxlane.toml --release -j $(SIGNOFF_CORES)" \
	  "rxfab-signoff=signoff run signoff/rxfab.toml --release -j $(SIGNOFF_CORES)" \
	  "rxfab-eco-signoff=signoff run signoff/rxfab_eco.toml --release -j $(SIGNOFF_CORES)" \
	  "power-runs=$(MAKE) -j 2 power-runs" \
	  "project-checks=$(MAKE) project-checks" \
	  "eco-power-runs=$(MAKE) power-runs-eco" \
	  "eco-project-checks=$(MAKE) project-checks-eco"

# ECO SOURCE
# Release 1.3 is a metal-only change of release 1.2's routed top. Its RTL and bench changes are
# patches in eco/, applied here to a copy of the sources, so that the main line still builds
# release 1.2.
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json scripts/eco_design_json $(wildcard rtl/*.sv tb/* model/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for p in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$p || exit 1; done
	scripts/eco_design_json design.json $(ECO_SOURCE) --out $@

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
	signoff run signoff/rxfab_eco.toml --record -j $(SIGNOFF_CORES)

# RELEASE 1.3 PICTURE
# Release 1.3's routed top with the spares in use in red, the free ones in dark red and the
# wiring of every net that the change connected or cut in yellow. The binding and the net
# lists come with the change's stages.
runs/rxfab_eco_3.png: $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def scripts/eco_picture
	scripts/eco_picture --start $(TOP_DIR)/final.def --eco $(ECO_TOP_DIR)/final.def \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(GDS_LEF_rxfab)),--lef $(lef)) \
	  --binding $(ECO_TOP_DIR)/reports/5_insert_spares.tsv \
	  --nets $(ECO_TOP_DIR)/5_insert_nets.txt --nets $(ECO_TOP_DIR)/5_hold_nets.txt --out $@
