.DEFAULT_GOAL := place

# Patched copy of the sources for release 1.1 (see ECO SOURCE)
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

.PHONY: ci check-floorplan-rxlane
check-floorplan-rxlane: $(LANE_DIR)/3_place.odb
	cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxlane \
	  DEF_FILE=$(LANE_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan

# The bench, coverage and mutant runs of both levels and of release 1.1's patched top go side
# by side, to keep CI near 20 minutes.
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
	  "floorplan-check-bad-input=$(MAKE) test-check-floorplan"

# SIGN-OFF
# Every level from the committed files to GDS through the ECO stage, the hand-off views and
# their check, then release 1.1's ECO on the routed top. The release sign-off of the lane, of
# release 1.0's top and of release 1.1's, and the project's own checks on both tops. It runs
# outside CI.
.PHONY: signoff
signoff:
	scripts/run_checks build/signoff-all \
	  "rxlane-layout=$(MAKE) gds-rxlane views-rxlane" \
	  "rxfab-layout=$(MAKE) gds-rxfab views" \
	  "views-check=$(MAKE) check-views" \
	  "rxfab-eco-layout=$(MAKE) eco-synth eco-gds" \
	  "rxlane-signoff=signoff run signoff/rxlane.toml --release -j $(SIGNOFF_CORES)" \
	  "rxfab-signoff=signoff run signoff/rxfab.toml --release -j $(SIGNOFF_CORES)" \
	  "rxfab-eco-signoff=signoff run signoff/rxfab_eco.toml --release -j $(SIGNOFF_CORES)" \
	  "power-runs=$(MAKE) -j 2 power-runs" \
	  "project-checks=$(MAKE) project-checks" \
	  "eco-power-runs=$(MAKE) power-runs-eco" \
	  "eco-project-checks=$(MAKE) project-checks-eco"

# ECO SOURCE
# Release 1.1 is an ECO of release 1.0's top. Its RTL and bench changes are patches in eco/,
# applied here to a copy of the sources, so that the frozen sources still rebuild release 1.0.
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json scripts/eco_design_json $(wildcard rtl/*.sv tb/* model/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for p in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$p || exit 1; done
	scripts/eco_design_json design.json $(ECO_SOURCE) --out $@

# Picture of release 1.1's top, with the cells that the ECO added marked: the added logic
# in red, the repair's buffers and delay cells in yellow.
ECO_REGISTERS = u_cfg_cdc.status_event_q$$_SDFF_PP0_ u_cfg_cdc.status_held_q\[313\]$$_DFF_P_ \
  u_cfg_cdc.status_words\[313\]$$_DFF_P_ u_regs.irq_status_q\[3\]$$_SDFF_PP0_ u_regs.irq_enable_q\[3\]$$_SDFF_PP0_
runs/rxfab_eco_routed.png: build/rxfab/final.def build/eco/rxfab/final.def scripts/eco_picture
	scripts/eco_picture --start build/rxfab/final.def --eco build/eco/rxfab/final.def \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(GDS_LEF_rxfab)),--lef $(lef)) \
	  --logic eco_1_1_ --registers $(foreach name,$(ECO_REGISTERS),'$(name)') --out $@

# RECORD
# The release's record check compares the main figures with runs/signoff.csv, which only a
# whole run of its own may write. After a change that moves them, run this and commit the file.
.PHONY: signoff-record
signoff-record:
	signoff run signoff/rxlane.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/rxfab.toml --record -j $(SIGNOFF_CORES)
	signoff run signoff/rxfab_eco.toml --record -j $(SIGNOFF_CORES)
