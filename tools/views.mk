# HAND-OFF VIEWS
HANDOFF_DIR = $(LAYOUT_BUILD)/handoff
views: gds-rxlane views-rxlane gds-rxfab
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc/rxfab $(HANDOFF_DIR)/sdc/rxlane
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/rxfab.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/rxfab.v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/rxfab.spef
	cp $(TOP_DIR)/final.def $(HANDOFF_DIR)/rxfab.def
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/rxlane.gds
	cp $(LANE_DIR)/final.v $(HANDOFF_DIR)/rxlane.v
	cp $(LANE_DIR)/final.spef $(HANDOFF_DIR)/rxlane.spef
	cp $(LANE_DIR)/rxlane.lef $(LANE_DIR)/rxlane_slow.lib $(LANE_DIR)/rxlane_typical.lib $(LANE_DIR)/rxlane_fast.lib \
	  $(HANDOFF_DIR)/
	cp sdc/rxfab/*.sdc $(HANDOFF_DIR)/sdc/rxfab/
	cp sdc/rxlane/*.sdc $(HANDOFF_DIR)/sdc/rxlane/
	ls -l $(HANDOFF_DIR)
