# RELEASE 1.3 METAL-ONLY CHANGE
# Release 1.3 is made on release 1.2's routed top with its spare cells alone. Synthesis builds
# the patched RTL whole, for the equivalence check, and the logic that 1.3 adds on its own,
# mapped to the spare kinds. The router binds that logic to spares and cuts and joins nets
# (eco_1_3.tcl), routes the changed nets with every other net's wiring held (eco_route.tcl
# and the splice), holds the new paths with spare delay cells (eco_1_3_hold.tcl), routes
# those nets, and writes the views (eco_1_3_final.tcl).
ECO_DIR = build/eco
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_TOP_DIR = $(ECO_DIR)/rxfab
ECO_LOGIC = eco/rxfab_1_3_logic.sv
ECO_LOGIC_SDC = eco/rxfab_1_3_logic.sdc
ECO_SDC = eco/rxfab_1_3.sdc
# The spare kinds but NOR2, of which the islands beside the registers hold two
ECO_SPARE_CELLS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
  OR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R \
  TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
ECO_STAGE_FILES = $(TOP_SETTINGS) flow/common/scan_cells.tcl flow/common/netlist_query.tcl flow/common/place_reports.tcl \
  flow/common/spare_cells.tcl flow/common/eco_spares.tcl flow/common/eco_timing.tcl flow/common/timing_setup.tcl flow/common/read_libs.tcl

.PHONY: eco-synth eco-logic eco-insert eco-hold eco-final eco-gds
eco-synth: $(ECO_SYNTH_DIR)/rxfab/synth.v
eco-logic: $(ECO_SYNTH_DIR)/logic/synth.v
eco-insert: $(ECO_TOP_DIR)/5_route.def
eco-hold: $(ECO_TOP_DIR)/final.def
eco-final: $(ECO_TOP_DIR)/final.odb
eco-gds: $(ECO_TOP_DIR)/final.gds

$(ECO_SYNTH_DIR)/rxfab/synth.v: export SYNTH_BLOCK_LIBS = $(LANE_DIR)/rxlane_slow.lib
$(ECO_SYNTH_DIR)/rxfab/synth.v: tools/synth.tcl $(ECO_SOURCE)/design.json $(wildcard sdc/rxfab/*.sdc) \
  $(LANE_DIR)/rxlane_slow.lib
	$(call run_synthesis,rxfab,sdc/rxfab/flow.sdc,-blackbox rxlane \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json))

# The change's logic alone, on the spare kinds in their one flavour
$(ECO_SYNTH_DIR)/logic/synth.v: export SYNTH_KEEP =
$(ECO_SYNTH_DIR)/logic/synth.v: export SYNTH_FLAVOURS = R
$(ECO_SYNTH_DIR)/logic/synth.v: export SYNTH_CELLS = $(ECO_SPARE_CELLS)
$(ECO_SYNTH_DIR)/logic/synth.v: tools/synth.tcl tools/eco.mk $(ECO_LOGIC) $(ECO_LOGIC_SDC)
	$(call run_synthesis,rxfab_1_3_logic,$(ECO_LOGIC_SDC),$(ECO_LOGIC))
	grep -h 'cells$$\|ASAP7' $(@D)/cells.txt

# BINDING AND CUTS
$(ECO_TOP_DIR)/5_insert.sha: $(TOP_DIR)/6_final.sha $(ECO_SYNTH_DIR)/logic/synth.v $(ECO_STAGE_FILES) \
  flow/common/read_stage.tcl flow/common/eco_netlist.tcl flow/common/scan_order.tcl flow/common/eco_reports.tcl \
  flow/rxfab/eco_1_3.tcl $(ECO_SDC) $(TOP_SDC_FILES) FORCE
	$(content_stamp)
$(ECO_TOP_DIR)/5_insert.def: export ECO_SDC_FILE = $(ECO_SDC)
$(ECO_TOP_DIR)/5_insert.def: export ECO_START_SPEF = $(TOP_DIR)/final.spef
$(ECO_TOP_DIR)/5_insert.def: $(ECO_TOP_DIR)/5_insert.sha $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/rxfab_scan.tsv
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/eco_1_3.tcl,$(TOP_DIR)/final.odb,$(ECO_SYNTH_DIR)/logic/synth.v,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib,$(TOP_DIR)/rxfab_scan.tsv)
$(ECO_TOP_DIR)/5_insert_nets.txt $(ECO_TOP_DIR)/5_insert_endpoints.txt $(ECO_TOP_DIR)/rxfab_scan.tsv: $(ECO_TOP_DIR)/5_insert.def ; @:

# ROUTING WITH THE OTHER NETS HELD
# A round routes the changed nets with the rest held, splices them into the change's DEF and
# checks the rules around them with every net routed; a violation becomes a keep-out for the
# next round, up to ECO_ROUTE_ROUNDS.
# stage DEF, list of changed nets, top layer file, result
ECO_ROUTE_ROUNDS = 4
define eco_route
	rm -f $(ECO_KEEPOUTS) $(4) $(4).new
	@for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-route-round ECO_ROUND_INPUT=$(1) \
	    ECO_ROUND_OUTPUT=$(4).new ECO_ROUND_LOG=$(notdir $(basename $(4))) && mv $(4).new $(4) && exit 0; \
	  grep -q '^eco drc: [1-9][0-9]* violations touch' $(ECO_TOP_DIR)/logs/eco_drc_$(notdir $(basename $(4))).log || exit 1; \
	  echo "eco route: round $$round left rule violations on changed nets, routing again with keep-outs"; \
	done; echo "eco route: violations remain after $(ECO_ROUTE_ROUNDS) rounds"; exit 1
endef

.PHONY: eco-route-round
eco-route-round:
	$(call run_stage,$(ECO_TOP_DIR),flow/common/eco_route.tcl,$(ECO_ROUND_INPUT),,$(TOP_SDC),$(LANE_DIR)/rxlane.lef,,,$(ECO_ROUND_LOG))
	scripts/eco_splice --patched $(ECO_ROUND_INPUT) --routed $(ECO_ROUTED_DEF) --nets $(ECO_NETS) --out $(ECO_ROUND_OUTPUT)
	@mkdir -p $(ECO_TOP_DIR)/logs
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) REPORTS_DIR=$(ECO_TOP_DIR)/reports \
	  STAGE_INPUT=$(ECO_ROUND_OUTPUT) BLOCK_LEF_FILES="$(LANE_DIR)/rxlane.lef" \
	  $(LAYPNR) -log $(ECO_TOP_DIR)/logs/eco_drc_$(ECO_ROUND_LOG).log flow/common/eco_drc.tcl > /dev/null; \
	  status=$$?; grep -h '^eco drc:' $(ECO_TOP_DIR)/logs/eco_drc_$(ECO_ROUND_LOG).log; exit $$status
$(ECO_TOP_DIR)/5_route.def: export ECO_NETS = $(ECO_TOP_DIR)/5_insert_nets.txt
$(ECO_TOP_DIR)/5_route.def: export ECO_TOP_LAYER = $(ECO_TOP_DIR)/5_insert_top_layer.txt
$(ECO_TOP_DIR)/5_route.def: export ECO_CRITICAL_NETS = $(ECO_TOP_DIR)/5_insert_critical_nets.txt
$(ECO_TOP_DIR)/5_route.def: export ECO_KEEPOUTS = $(ECO_TOP_DIR)/5_route_keepouts.tsv
$(ECO_TOP_DIR)/5_route.def: export ECO_ROUTED_DEF = $(ECO_TOP_DIR)/5_route_scratch.def
$(ECO_TOP_DIR)/5_route.def: $(ECO_TOP_DIR)/5_insert.def flow/common/eco_route.tcl flow/common/eco_drc.tcl scripts/eco_splice \
  $(LANE_DIR)/rxlane.lef
	$(call eco_route,$<,$(ECO_NETS),$(ECO_TOP_LAYER),$@)

# HOLD OF THE NEW PATHS
$(ECO_TOP_DIR)/5_hold.def: export ECO_ENDPOINTS = $(ECO_TOP_DIR)/5_insert_endpoints.txt
$(ECO_TOP_DIR)/5_hold.def: export ECO_INSERT_NETS = $(ECO_TOP_DIR)/5_insert_nets.txt
$(ECO_TOP_DIR)/5_hold.def: export ECO_TOP_LAYER = $(ECO_TOP_DIR)/5_insert_top_layer.txt
$(ECO_TOP_DIR)/5_hold.def: export ECO_SDC_FILE = $(ECO_SDC)
$(ECO_TOP_DIR)/5_hold.def: $(ECO_TOP_DIR)/5_route.def $(ECO_STAGE_FILES) $(TOP_SDC_FILES) $(ECO_SDC) \
  flow/common/read_def_stage.tcl flow/rxfab/eco_1_3_hold.tcl
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/eco_1_3_hold.tcl,$<,,$(TOP_SDC),$(LANE_DIR)/rxlane.lef,$(LANE_DIR)/rxlane_slow.lib)
$(ECO_TOP_DIR)/final.def: export ECO_NETS = $(ECO_TOP_DIR)/5_hold_nets.txt
$(ECO_TOP_DIR)/final.def: export ECO_TOP_LAYER = $(ECO_TOP_DIR)/5_hold_top_layer.txt
$(ECO_TOP_DIR)/final.def: export ECO_CRITICAL_NETS = $(ECO_TOP_DIR)/5_insert_critical_nets.txt
$(ECO_TOP_DIR)/final.def: export ECO_KEEPOUTS = $(ECO_TOP_DIR)/final_keepouts.tsv
$(ECO_TOP_DIR)/final.def: export ECO_ROUTED_DEF = $(ECO_TOP_DIR)/final_scratch.def
$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/5_hold.def flow/common/eco_route.tcl flow/common/eco_drc.tcl scripts/eco_splice
	$(call eco_route,$<,$(ECO_NETS),$(ECO_TOP_LAYER),$@)

# VIEWS AND TIMING
$(ECO_TOP_DIR)/final.odb: export ECO_ENDPOINTS = $(ECO_TOP_DIR)/5_insert_endpoints.txt
$(ECO_TOP_DIR)/final.odb: export ECO_SDC_FILE = $(ECO_SDC)
$(ECO_TOP_DIR)/final.odb: export ECO_NET_LISTS = $(ECO_TOP_DIR)/5_insert_nets.txt $(ECO_TOP_DIR)/5_hold_nets.txt
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/final.def $(ECO_STAGE_FILES) $(TOP_SDC_FILES) $(ECO_SDC) \
  flow/common/read_def_stage.tcl flow/common/clock_tree.tcl flow/rxfab/eco_1_3_final.tcl
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/eco_1_3_final.tcl,$<,,$(TOP_SDC),$(LANE_DIR)/rxlane.lef,$(LANE_DIR)/rxlane_slow.lib)
$(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef $(ECO_TOP_DIR)/final_power.v: $(ECO_TOP_DIR)/final.odb ; @:

# GDS
$(ECO_TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(GDS_LEF_rxfab)) --reference-dir $(abspath $(dir $@))
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/klayout.lyt \
  $(LANE_DIR)/final.gds $(LANE_DIR)/rxlane.lef
	@echo "klayout merge -> $@"
	@cd $(CURDIR) && env GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=rxfab -rd in_def=$(abspath $(ECO_TOP_DIR)/final.def) \
	  -rd in_files="$(abspath $(GDS_CELLS_rxfab))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(abspath $(ECO_TOP_DIR)/klayout.lyt) -rd out_file=$(abspath $@) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; echo "GDS merge failed: $@"; rm -f $@; exit 1; }
	@grep -h 'ERROR\|WARNING' $(ECO_TOP_DIR)/logs/gds.log | head -5 || true
