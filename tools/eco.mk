# RELEASE 1.1 ECO
# Release 1.1 is made on release 1.0's routed top. Synthesis builds the patched RTL whole,
# for the equivalence check, and the logic that 1.1 adds on its own. The router then puts
# that logic into 1.0's routed database (eco_1_1.tcl), repairs it in every mode with 1.0's
# ECO stage, holds the new paths to 1.0's hold figure (eco_1_1_hold.tcl), and fills and
# writes it with 1.0's final stage.
ECO_DIR = build/eco
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_TOP_DIR = $(ECO_DIR)/rxfab
ECO_LOGIC = eco/rxfab_1_1_logic.sv
ECO_LOGIC_SDC = eco/rxfab_1_1_logic.sdc

.PHONY: eco-synth eco-logic eco-insert eco-repair eco-hold eco-final eco-gds
eco-synth: $(ECO_SYNTH_DIR)/rxfab/synth.v
eco-logic: $(ECO_SYNTH_DIR)/logic/synth.v
eco-insert: $(ECO_TOP_DIR)/5_insert.odb
eco-repair: $(ECO_TOP_DIR)/5_eco.odb
eco-hold: $(ECO_TOP_DIR)/5_hold.odb
eco-final: $(ECO_TOP_DIR)/final.odb
eco-gds: $(ECO_TOP_DIR)/final.gds

$(ECO_SYNTH_DIR)/rxfab/synth.v: export SYNTH_BLOCK_LIBS = $(LANE_DIR)/rxlane_slow.lib
$(ECO_SYNTH_DIR)/rxfab/synth.v: tools/synth.tcl $(ECO_SOURCE)/design.json $(wildcard sdc/rxfab/*.sdc) \
  $(LANE_DIR)/rxlane_slow.lib
	$(call run_synthesis,rxfab,sdc/rxfab/flow.sdc,-blackbox rxlane \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json))

# The lock-loss row keeps its gates, one at each lane.
$(ECO_SYNTH_DIR)/logic/synth.v: export SYNTH_KEEP = rxfab_1_1_link
$(ECO_SYNTH_DIR)/logic/synth.v: tools/synth.tcl $(ECO_LOGIC) $(ECO_LOGIC_SDC)
	$(call run_synthesis,rxfab_1_1_logic,$(ECO_LOGIC_SDC),$(ECO_LOGIC))
	grep -h 'cells$$' $(@D)/cells.txt

# LAYOUT
$(ECO_TOP_DIR)/5_insert.sha: $(TOP_DIR)/6_final.sha $(ECO_SYNTH_DIR)/logic/synth.v $(TOP_SETTINGS) \
  flow/common/read_stage.tcl flow/common/eco_netlist.tcl flow/common/scan_order.tcl flow/common/eco_reports.tcl \
  flow/common/place_reports.tcl flow/rxfab/eco_1_1.tcl FORCE
	$(content_stamp)
$(ECO_TOP_DIR)/5_insert.odb: $(ECO_TOP_DIR)/5_insert.sha $(TOP_DIR)/final.odb $(TOP_DIR)/rxfab_scan.tsv
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/eco_1_1.tcl,$(TOP_DIR)/final.odb,$(ECO_SYNTH_DIR)/logic/synth.v,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib,$(TOP_DIR)/rxfab_scan.tsv)
$(ECO_TOP_DIR)/rxfab_scan.tsv: $(ECO_TOP_DIR)/5_insert.odb ; @:

$(ECO_TOP_DIR)/5_eco.sha: $(ECO_TOP_DIR)/5_insert.sha $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/place_reports.tcl flow/common/eco_reports.tcl flow/common/eco_stage.tcl flow/rxfab/eco.tcl FORCE
	$(content_stamp)
$(ECO_TOP_DIR)/5_eco.odb: $(ECO_TOP_DIR)/5_eco.sha $(ECO_TOP_DIR)/5_insert.odb
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/eco.tcl,$(ECO_TOP_DIR)/5_insert.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

$(ECO_TOP_DIR)/5_hold.sha: $(ECO_TOP_DIR)/5_eco.sha $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/place_reports.tcl flow/common/eco_reports.tcl flow/rxfab/eco_1_1_hold.tcl FORCE
	$(content_stamp)
$(ECO_TOP_DIR)/5_hold.odb: $(ECO_TOP_DIR)/5_hold.sha $(ECO_TOP_DIR)/5_eco.odb
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/eco_1_1_hold.tcl,$(ECO_TOP_DIR)/5_eco.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)

$(ECO_TOP_DIR)/6_final.sha: $(ECO_TOP_DIR)/5_hold.sha $(TOP_SETTINGS) flow/common/read_stage.tcl \
  flow/common/clock_tree.tcl flow/common/final_stage.tcl flow/rxfab/final.tcl FORCE
	$(content_stamp)
$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/6_final.sha $(ECO_TOP_DIR)/5_hold.odb
	$(call run_stage,$(ECO_TOP_DIR),flow/rxfab/final.tcl,$(ECO_TOP_DIR)/5_hold.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_slow.lib)
$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb ; @:

# GDS
GDS_LEF_eco/rxfab = $(GDS_LEF_rxfab)
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/klayout.lyt $(LANE_DIR)/final.gds $(LANE_DIR)/rxlane.lef
	@echo "klayout merge -> $@"
	@cd $(CURDIR) && env GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=rxfab -rd in_def=$(abspath $(ECO_TOP_DIR)/final.def) \
	  -rd in_files="$(abspath $(GDS_CELLS_rxfab))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(abspath $(ECO_TOP_DIR)/klayout.lyt) -rd out_file=$(abspath $@) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; echo "GDS merge failed: $@"; rm -f $@; exit 1; }
	@grep -h 'ERROR\|WARNING' $(ECO_TOP_DIR)/logs/gds.log | head -5 || true
