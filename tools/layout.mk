# LAYOUT STAGES
# The router runs the flow's Tcl stages; each stage restarts from the database of
# the one before. A stage reruns when the content of its inputs changes: its .sha
# stamp is rewritten only when the hash of those files differs.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build
NUM_CORES ?= 8
LAYPNR ?= laypnr -threads $(NUM_CORES) -no_splash -exit
OPENROAD ?= openroad -no_splash -exit

LANE_NETLIST ?= build/synth/rxlane/synth.v
LANE_SDC ?= sdc/rxlane/flow.sdc
TOP_NETLIST ?= build/synth/rxfab/synth.v
TOP_SDC ?= sdc/rxfab/flow.sdc

# An SDC sources its neighbours, so the whole folder counts as its content.
LANE_SDC_FILES = $(sort $(LANE_SDC) $(wildcard $(dir $(LANE_SDC))*.sdc))
TOP_SDC_FILES = $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc))

LANE_DIR = $(LAYOUT_BUILD)/rxlane
TOP_DIR = $(LAYOUT_BUILD)/rxfab

FLOW_COMMON = flow/common/settings.tcl flow/common/read_libs.tcl flow/common/scan_cells.tcl \
  flow/common/timing_setup.tcl flow/common/netlist_query.tcl flow/common/spare_cells.tcl
LANE_SETTINGS = $(FLOW_COMMON) flow/rxlane/settings.tcl
TOP_SETTINGS = $(FLOW_COMMON) flow/rxfab/settings.tcl

# Hash of the prerequisites' names and content, kept when unchanged
define content_stamp
	@mkdir -p $(dir $@)
	@{ for f in $(sort $(filter-out FORCE,$^)); do echo "$$f"; cat "$$f"; done; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# stage command: level dir, script, input database, netlist, SDC, block LEF, block slow Liberty
# (the fast view is found beside it), block scan table, view corner
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "laypnr $(2) -> $(1)/logs/$(notdir $(basename $(2)))$(9).log"
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports LOG_DIR=$(1)/logs \
	  SYNTH_NETLIST_FILES=$(4) SDC_FILE=$(5) STAGE_INPUT=$(3) \
	  BLOCK_LEF_FILES="$(6)" BLOCK_LIB_FILES="$(7)" BLOCK_FAST_LIB_FILES="$(subst _slow.lib,_fast.lib,$(7))" \
	  BLOCK_SCAN_FILES="$(8)" \
	  $(if $(filter views,$(notdir $(basename $(2)))),SDC_NO_DRIVERS=1 LIB_CORNER=$(9)) \
	  $(LAYPNR) -log $(1)/logs/$(notdir $(basename $(2)))$(9).log $(2) > /dev/null \
	  || { tail -5 $(1)/logs/$(notdir $(basename $(2)))$(9).log; echo "stage failed: $(2)"; exit 1; }
	@grep -h '^metric:\|^floorplan:' $(1)/logs/$(notdir $(basename $(2)))$(9).log || true
	$(if $(filter place,$(notdir $(basename $(2)))),$(call overflow_metric,$(1)))
endef

# The router's congestion table ends with a Total row; its last figure is the overflow.
define overflow_metric
	@awk '/Final congestion report/ {table = 1} table && /^Total/ {overflow = $$NF} \
	  /Tightest area/ {sub(/^.*Tightest area /, ""); tight = $$0} \
	  END {if (overflow == "") exit 1; print "route_overflow\t" overflow; print "route_tightest\t" tight}' \
	  $(1)/logs/place.log >> $(1)/reports/3_place.tsv \
	  || { echo "no congestion table in $(1)/logs/place.log"; exit 1; }
	@tail -2 $(1)/reports/3_place.tsv
endef

.PHONY: FORCE floorplan-rxlane pdn-rxlane place-rxlane cts-rxlane route-rxlane eco-rxlane swap-rxlane gds-rxlane \
  views-rxlane floorplan-rxfab pdn-rxfab place-rxfab cts-rxfab route-rxfab eco-rxfab swap-rxfab gds-rxfab pictures \
  routed-pictures check-floorplan test-check-floorplan views vt-runs test-vt-runs

# LANE
$(LANE_DIR)/1_floorplan.sha: $(LANE_NETLIST) $(LANE_SDC_FILES) $(LANE_SETTINGS) flow/common/read_netlist.tcl \
  flow/common/scan_swap.tcl flow/rxlane/pins.tcl flow/rxlane/floorplan.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/1_floorplan.sha
	$(call run_stage,$(LANE_DIR),flow/rxlane/floorplan.tcl,,$(LANE_NETLIST),$(LANE_SDC))

$(LANE_DIR)/2_pdn.sha: $(LANE_DIR)/1_floorplan.sha $(LANE_SETTINGS) flow/common/read_stage.tcl flow/rxlane/pdn.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/2_pdn.odb: $(LANE_DIR)/2_pdn.sha $(LANE_DIR)/1_floorplan.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/pdn.tcl,$(LANE_DIR)/1_floorplan.odb,,$(LANE_SDC))

$(LANE_DIR)/3_place.sha: $(LANE_DIR)/2_pdn.sha $(LANE_SDC_FILES) $(LANE_SETTINGS) flow/common/read_stage.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_tree.tcl flow/common/place_reports.tcl flow/rxlane/pins.tcl \
  flow/rxlane/place.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_place.sha $(LANE_DIR)/2_pdn.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/place.tcl,$(LANE_DIR)/2_pdn.odb,,$(LANE_SDC))

$(LANE_DIR)/4_cts.sha: $(LANE_DIR)/3_place.sha $(LANE_SDC_FILES) $(LANE_SETTINGS) flow/common/read_stage.tcl \
  flow/common/scan_stitch.tcl flow/common/clock_tree.tcl flow/common/scan_order.tcl flow/common/place_reports.tcl \
  flow/common/mode_repair.tcl flow/rxlane/cts.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_cts.sha $(LANE_DIR)/3_place.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/cts.tcl,$(LANE_DIR)/3_place.odb,,$(LANE_SDC))

$(LANE_DIR)/5_route.sha: $(LANE_DIR)/4_cts.sha $(LANE_SETTINGS) flow/common/read_stage.tcl flow/common/place_reports.tcl \
  flow/common/route_stage.tcl flow/common/mode_repair.tcl flow/rxlane/route.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/5_route.odb: $(LANE_DIR)/5_route.sha $(LANE_DIR)/4_cts.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/route.tcl,$(LANE_DIR)/4_cts.odb,,$(LANE_SDC))

$(LANE_DIR)/5_eco.sha: $(LANE_DIR)/5_route.sha $(LANE_SDC_FILES) $(LANE_SETTINGS) flow/common/read_stage.tcl \
  flow/common/place_reports.tcl flow/common/eco_reports.tcl flow/common/eco_stage.tcl flow/rxlane/eco.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/5_eco.odb: $(LANE_DIR)/5_eco.sha $(LANE_DIR)/5_route.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/eco.tcl,$(LANE_DIR)/5_route.odb,,$(LANE_SDC))

$(LANE_DIR)/5_swap.sha: $(LANE_DIR)/5_eco.sha $(LANE_SDC_FILES) $(LANE_SETTINGS) flow/common/read_stage.tcl \
  flow/common/place_reports.tcl flow/common/eco_reports.tcl flow/common/vt_swap.tcl flow/common/swap_stage.tcl \
  flow/rxlane/swap.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/5_swap.odb: $(LANE_DIR)/5_swap.sha $(LANE_DIR)/5_eco.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/swap.tcl,$(LANE_DIR)/5_eco.odb,,$(LANE_SDC))

$(LANE_DIR)/6_final.sha: $(LANE_DIR)/5_swap.sha $(LANE_SETTINGS) flow/common/read_stage.tcl flow/common/clock_tree.tcl \
  flow/common/final_stage.tcl flow/rxlane/final.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/final.odb: $(LANE_DIR)/6_final.sha $(LANE_DIR)/5_swap.odb
	$(call run_stage,$(LANE_DIR),flow/rxlane/final.tcl,$(LANE_DIR)/5_swap.odb,,$(LANE_SDC))
# The final stage writes its DEF, netlist and SPEF beside the database. Their empty recipe
# has make look at them again once the database is rebuilt, so that the GDS follows in the
# same call.
$(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.spef: $(LANE_DIR)/final.odb ; @:

# Timing views of the routed lane, one session a corner
VIEW_CORNER_slow = SS
VIEW_CORNER_typical = TT
VIEW_CORNER_fast = FF
$(LANE_DIR)/rxlane_%.lib: $(LANE_DIR)/final.odb $(LANE_SDC_FILES) $(LANE_SETTINGS) flow/common/read_stage.tcl \
  flow/common/clock_tree.tcl flow/rxlane/views.tcl
	$(call run_stage,$(LANE_DIR),flow/rxlane/views.tcl,$(LANE_DIR)/final.odb,,$(LANE_SDC),,,,$(VIEW_CORNER_$*))
$(LANE_DIR)/rxlane.lef: $(LANE_DIR)/rxlane_slow.lib

floorplan-rxlane: $(LANE_DIR)/1_floorplan.odb
pdn-rxlane: $(LANE_DIR)/2_pdn.odb
place-rxlane: $(LANE_DIR)/3_place.odb
cts-rxlane: $(LANE_DIR)/4_cts.odb
eco-rxlane: $(LANE_DIR)/5_eco.odb
swap-rxlane: $(LANE_DIR)/5_swap.odb
route-rxlane: $(LANE_DIR)/final.odb
gds-rxlane: $(LANE_DIR)/final.gds
views-rxlane: $(LANE_DIR)/rxlane.lef $(LANE_DIR)/rxlane_slow.lib $(LANE_DIR)/rxlane_typical.lib \
  $(LANE_DIR)/rxlane_fast.lib

# TOP
LANE_VIEWS = $(LANE_DIR)/rxlane.lef $(LANE_DIR)/rxlane_slow.lib $(LANE_DIR)/rxlane_fast.lib $(LANE_DIR)/rxlane_scan.tsv
$(LANE_DIR)/rxlane_scan.tsv: $(LANE_DIR)/3_place.odb

$(TOP_DIR)/1_floorplan.sha: $(TOP_NETLIST) $(TOP_SDC_FILES) $(LANE_VIEWS) $(TOP_SETTINGS) flow/common/read_netlist.tcl \
  flow/common/scan_swap.tcl flow/rxfab/pins.tcl flow/rxfab/floorplan.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha
	$(call run_stage,$(TOP_DIR),flow/rxfab/floorplan.tcl,,$(TOP_NETLIST),$(TOP_SDC),$(LANE_DIR)/rxlane.lef,$(LANE_DIR)/rxlane_slow.lib)

$(TOP_DIR)/2_pdn.sha: $(TOP_DIR)/1_floorplan.sha $(TOP_SETTINGS) flow/common/read_stage.tcl flow/rxfab/pdn.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.sha $(TOP_DIR)/1_floorplan.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/pdn.tcl,$(TOP_DIR)/1_floorplan.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

$(TOP_DIR)/3_place.sha: $(TOP_DIR)/2_pdn.sha $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_tree.tcl flow/common/place_reports.tcl flow/rxfab/pins.tcl \
  flow/rxfab/place.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.sha $(TOP_DIR)/2_pdn.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/place.tcl,$(TOP_DIR)/2_pdn.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib,$(LANE_DIR)/rxlane_scan.tsv)

$(TOP_DIR)/4_cts.sha: $(TOP_DIR)/3_place.sha $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/scan_stitch.tcl flow/common/clock_tree.tcl flow/common/scan_order.tcl flow/common/place_reports.tcl \
  flow/rxfab/cts.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.sha $(TOP_DIR)/3_place.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/cts.tcl,$(TOP_DIR)/3_place.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

$(TOP_DIR)/5_route.sha: $(TOP_DIR)/4_cts.sha $(TOP_SETTINGS) flow/common/read_stage.tcl flow/common/place_reports.tcl \
  flow/common/route_stage.tcl flow/common/mode_repair.tcl flow/rxfab/route.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.sha $(TOP_DIR)/4_cts.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/route.tcl,$(TOP_DIR)/4_cts.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

# Lane clock balance after routing. The routed top's netlist and extracted parasitics feed
# flat timing with the lanes (flat.mk writes the offset table), and the balance stage
# retunes the lanes' clock chains by it.
.PHONY: balance-rxfab
$(TOP_DIR)/5_route.spef: $(TOP_DIR)/5_route.odb flow/rxfab/route_export.tcl
	$(call run_stage,$(TOP_DIR),flow/rxfab/route_export.tcl,$(TOP_DIR)/5_route.odb,,$(TOP_SDC))
$(TOP_DIR)/5_route.v $(TOP_DIR)/5_route.def: $(TOP_DIR)/5_route.spef ; @:

$(TOP_DIR)/5_balance.sha: $(TOP_DIR)/5_route.sha $(TOP_DIR)/5_balance_offsets.tsv $(TOP_SETTINGS) \
  flow/common/read_stage.tcl flow/common/scan_stitch.tcl flow/common/place_reports.tcl flow/common/eco_reports.tcl \
  flow/common/clock_tree.tcl flow/rxfab/balance.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/5_balance.odb: export BALANCE_OFFSETS = $(TOP_DIR)/5_balance_offsets.tsv
$(TOP_DIR)/5_balance.odb: $(TOP_DIR)/5_balance.sha $(TOP_DIR)/5_route.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/balance.tcl,$(TOP_DIR)/5_route.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)
balance-rxfab: $(TOP_DIR)/5_balance.odb

$(TOP_DIR)/5_eco.sha: $(TOP_DIR)/5_balance.sha $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/place_reports.tcl flow/common/eco_reports.tcl flow/common/eco_stage.tcl flow/rxfab/eco.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.sha $(TOP_DIR)/5_balance.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/eco.tcl,$(TOP_DIR)/5_balance.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

$(TOP_DIR)/5_swap.sha: $(TOP_DIR)/5_eco.sha $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/place_reports.tcl flow/common/eco_reports.tcl flow/common/vt_swap.tcl flow/common/swap_stage.tcl \
  flow/rxfab/swap.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/5_swap.odb: $(TOP_DIR)/5_swap.sha $(TOP_DIR)/5_eco.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/swap.tcl,$(TOP_DIR)/5_eco.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

$(TOP_DIR)/6_final.sha: $(TOP_DIR)/5_swap.sha $(TOP_SETTINGS) flow/common/read_stage.tcl flow/common/clock_tree.tcl \
  flow/common/final_stage.tcl flow/rxfab/final.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/final.odb: $(TOP_DIR)/6_final.sha $(TOP_DIR)/5_swap.odb
	$(call run_stage,$(TOP_DIR),flow/rxfab/final.tcl,$(TOP_DIR)/5_swap.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ; @:

floorplan-rxfab: $(TOP_DIR)/1_floorplan.odb
pdn-rxfab: $(TOP_DIR)/2_pdn.odb
place-rxfab: $(TOP_DIR)/3_place.odb
cts-rxfab: $(TOP_DIR)/4_cts.odb
eco-rxfab: $(TOP_DIR)/5_eco.odb
swap-rxfab: $(TOP_DIR)/5_swap.odb
route-rxfab: $(TOP_DIR)/final.odb
gds-rxfab: $(TOP_DIR)/final.gds

# SPARE TIE TRIAL
# A metal-only change on a copy of the routed top: one revision bit's read input moves to
# its spare revision tie and only that change is routed. Sign-off's frozen check then
# compares the copy with the routed top, and reads every corner's lane view for that. The
# trial is no release.
TRIAL_DIR = $(LAYOUT_BUILD)/rxfab_trial
TRIAL_SIGNOFF_DIR ?= $(TRIAL_DIR)/signoff
$(TRIAL_DIR)/trial.def: $(TOP_DIR)/final.odb $(TOP_SETTINGS) flow/common/read_stage.tcl flow/common/place_reports.tcl \
  flow/rxfab/spare_tie_trial.tcl
	$(call run_stage,$(TRIAL_DIR),flow/rxfab/spare_tie_trial.tcl,$(TOP_DIR)/final.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

.PHONY: spare-tie-trial
spare-tie-trial: $(TRIAL_DIR)/trial.def $(TOP_DIR)/final.def views-rxlane
	signoff run signoff/rxfab_trial.toml --only frozen -j $(NUM_CORES) --out $(TRIAL_SIGNOFF_DIR) \
	  -D top=$(TOP_DIR) -D trial=$(TRIAL_DIR)

# GDS
# KLayout merges the cells' layouts into the routed DEF, through a run-time copy of the
# kit's layer file that names this level's LEF files. The register file ships with no
# layout, so its cells may stay empty; the top takes the lane's GDS as a cell.
KIT_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
KIT_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS = fakeregfile.*
GDS_LEF_rxlane = $(KIT_LEF_FILES)
GDS_LEF_rxfab = $(KIT_LEF_FILES) $(LANE_DIR)/rxlane.lef
GDS_CELLS_rxlane = $(KIT_GDS_FILES)
GDS_CELLS_rxfab = $(KIT_GDS_FILES) $(LANE_DIR)/final.gds

$(LAYOUT_BUILD)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(GDS_LEF_$*)) --reference-dir $(abspath $(dir $@))

$(LAYOUT_BUILD)/rxlane/final.gds: $(LANE_DIR)/final.def $(LANE_DIR)/klayout.lyt
$(LAYOUT_BUILD)/rxfab/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt $(LANE_DIR)/final.gds $(LANE_DIR)/rxlane.lef
$(LAYOUT_BUILD)/%/final.gds:
	@echo "klayout merge -> $@"
	@cd $(CURDIR) && env GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$* -rd in_def=$(abspath $(LAYOUT_BUILD)/$*/final.def) \
	  -rd in_files="$(abspath $(GDS_CELLS_$*))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(abspath $(LAYOUT_BUILD)/$*/klayout.lyt) -rd out_file=$(abspath $@) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_BUILD)/$*/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$*/logs/gds.log; echo "GDS merge failed: $@"; rm -f $@; exit 1; }
	@grep -h 'ERROR\|WARNING' $(LAYOUT_BUILD)/$*/logs/gds.log | head -5 || true

# PICTURES
# Drawn by openroad from the placed DEF, which it reads where the router's database
# can't be. Cells are drawn only down to about 0.27 um a pixel.
PICTURE_RESOLUTION_rxlane = 0.18
PICTURE_RESOLUTION_rxfab = 0.27
# Routed pictures show every layer, so the top is drawn coarser to stay small.
ROUTED_PICTURE_RESOLUTION_rxlane = 0.18
ROUTED_PICTURE_RESOLUTION_rxfab = 0.45

$(LAYOUT_BUILD)/%/3_place.png: $(LAYOUT_BUILD)/%/3_place.odb scripts/layout_picture.tcl
	@echo "openroad scripts/layout_picture.tcl -> $@"
	@cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF_FILE=$(LAYOUT_BUILD)/$*/3_place.def BLOCK_LEF_FILES="$(if $(filter rxfab,$*),$(LANE_DIR)/rxlane.lef)" \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  $(OPENROAD) scripts/layout_picture.tcl > $(LAYOUT_BUILD)/$*/logs/picture.log 2>&1 \
	  || { echo "picture failed: $(LAYOUT_BUILD)/$*/logs/picture.log"; exit 1; }

runs/%_placed.png: $(LAYOUT_BUILD)/%/3_place.png
	cp $< $@

$(LAYOUT_BUILD)/%/final.png: $(LAYOUT_BUILD)/%/final.odb scripts/layout_picture.tcl
	@echo "openroad scripts/layout_picture.tcl -> $@"
	@cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_ROUTED=1 \
	  DEF_FILE=$(LAYOUT_BUILD)/$*/final.def BLOCK_LEF_FILES="$(if $(filter rxfab,$*),$(LANE_DIR)/rxlane.lef)" \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(ROUTED_PICTURE_RESOLUTION_$*) \
	  $(OPENROAD) scripts/layout_picture.tcl > $(LAYOUT_BUILD)/$*/logs/picture_routed.log 2>&1 \
	  || { echo "picture failed: $(LAYOUT_BUILD)/$*/logs/picture_routed.log"; exit 1; }

runs/%_routed.png: $(LAYOUT_BUILD)/%/final.png
	cp $< $@

pictures: runs/rxlane_placed.png runs/rxfab_placed.png
routed-pictures: runs/rxlane_routed.png runs/rxfab_routed.png

# FLOORPLAN CHECK
check-floorplan: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxlane \
	  DEF_FILE=$(LANE_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan
	cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=rxfab \
	  BLOCK_LEF_FILES=$(LANE_DIR)/rxlane.lef DEF_FILE=$(TOP_DIR)/3_place.def $(OPENROAD) scripts/check_floorplan

test-check-floorplan:
	cd $(CURDIR) && tests/cases/check_floorplan/run

# IMPLANT RUNS
# Low-Vt runs in the filled rows against the kit's implant width
vt-runs: $(LANE_DIR)/final.def $(TOP_DIR)/final.def
	cd $(CURDIR) && scripts/vt_runs --def $(LANE_DIR)/final.def $(foreach lef,$(GDS_LEF_rxlane),--lef $(lef))
	cd $(CURDIR) && scripts/vt_runs --def $(TOP_DIR)/final.def $(foreach lef,$(GDS_LEF_rxfab),--lef $(lef))

test-vt-runs:
	cd $(CURDIR) && tests/cases/vt_runs/run

# HOLD CELLS BY CLASS
# Every hold cell of a routed top by the start of its worst hold path and by its sinks,
# with its area, on the top's own parasitics. The table goes to the log and the terminal,
# each cell to HOLD_REPORT.
HOLD_DB ?= $(TOP_DIR)/final.odb
HOLD_SPEF ?= $(basename $(HOLD_DB)).spef
HOLD_LANE_DIR ?= $(LANE_DIR)
HOLD_REPORT ?= $(TOP_DIR)/reports/hold_cells.tsv
HOLD_LOG = $(basename $(HOLD_REPORT)).log
.PHONY: hold-between test-hold-between
hold-between:
	@mkdir -p $(dir $(HOLD_REPORT))
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) HOLD_DB=$(HOLD_DB) \
	  HOLD_SPEF=$(HOLD_SPEF) HOLD_REPORT=$(HOLD_REPORT) SDC_FILE=$(TOP_SDC) \
	  BLOCK_LIB_FILES=$(HOLD_LANE_DIR)/rxlane_slow.lib BLOCK_FAST_LIB_FILES=$(HOLD_LANE_DIR)/rxlane_fast.lib \
	  $(LAYPNR) -log $(HOLD_LOG) scripts/hold_between.tcl > /dev/null \
	  || { grep -h '^hold cells\|Error' $(HOLD_LOG) | tail -5; echo "hold cells: failed, see $(HOLD_LOG)"; exit 1; }
	@grep -h '^hold cells' $(HOLD_LOG)

test-hold-between:
	cd $(CURDIR) && env HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_LANE_DIR=$(HOLD_LANE_DIR) \
	  NUM_CORES=$(NUM_CORES) ROUTER="$(LAYPNR)" tests/cases/hold_between/run
