# HAND-OFF VIEWS
# Every view of both levels for chip integration, taken from the final stage's outputs by
# name only, so that a stage added before the final one changes nothing here.
HANDOFF_DIR = $(LAYOUT_BUILD)/handoff
HANDOFF_LEVELS = rxlane rxfab
HANDOFF_MODES = func shift mbist
HANDOFF_ROLES = slow typical fast

# The final stage writes the netlist with supplies beside its database. The empty recipe
# has make look at its time again once the database is rebuilt.
$(LANE_DIR)/final_power.v: $(LANE_DIR)/final.odb ; @:
$(TOP_DIR)/final_power.v: $(TOP_DIR)/final.odb ; @:

# Top timing views
# One router session a corner, against the lanes' view of the same corner. The run_stage
# macro gives a views script SDC_NO_DRIVERS and the corner.
TOP_VIEW_INPUTS = $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC_FILES) $(FLOW_COMMON) \
  flow/common/read_stage.tcl flow/rxfab/settings.tcl flow/rxfab/views.tcl
$(TOP_DIR)/rxfab_%.lib: $(TOP_VIEW_INPUTS) $(LANE_DIR)/rxlane_%.lib
	$(call run_stage,$(TOP_DIR),flow/rxfab/views.tcl,$(TOP_DIR)/final.odb,,$(TOP_SDC),,$(LANE_DIR)/rxlane_$*.lib,,$(VIEW_CORNER_$*))
$(TOP_DIR)/rxfab.lef: $(TOP_DIR)/rxfab_slow.lib ; @:

# Resolved SDC
# One openroad session a mode, at the flow's corner (SS), from the final DEF, with drivers
# and loads as sign-off reads them. The written file sources nothing and names the
# reference pins that the mode's port budgets picked on this layout.
# session: level, mode, block LEF, block Liberty
define handoff_sdc
	@mkdir -p $(dir $@) $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	@echo "openroad flow/common/handoff_views.tcl -> $(HANDOFF_DIR)/logs/$(1)_$(2).log"
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) \
	  DEF_FILE=$(LAYOUT_BUILD)/$(1)/final.def SPEF_FILE=$(LAYOUT_BUILD)/$(1)/final.spef \
	  SDC_FILE=$(dir $(SDC_$(1)))$(2).sdc BLOCK_LEF_FILES="$(3)" BLOCK_LIB_FILES="$(4)" \
	  REPORT_FILE=$(HANDOFF_DIR)/reports/$(1)_$(2).rpt HANDOFF_SDC=$@.new \
	  $(OPENROAD) flow/common/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_$(2).log; echo "resolved SDC failed: $@"; rm -f $@.new; exit 1; }
	@mv $@.new $@
endef
SDC_rxlane = $(LANE_SDC)
SDC_rxfab = $(TOP_SDC)
SDC_SESSION_INPUTS = flow/common/settings.tcl flow/common/handoff_views.tcl

$(HANDOFF_DIR)/rxlane/rxlane_%.sdc: $(LANE_DIR)/final.def $(LANE_DIR)/final.spef $(LANE_SDC_FILES) \
  $(SDC_SESSION_INPUTS) flow/rxlane/settings.tcl
	$(call handoff_sdc,rxlane,$*,,)
$(HANDOFF_DIR)/rxfab/rxfab_%.sdc: $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_SDC_FILES) \
  $(SDC_SESSION_INPUTS) flow/rxfab/settings.tcl $(LANE_DIR)/rxlane.lef $(LANE_DIR)/rxlane_slow.lib
	$(call handoff_sdc,rxfab,$*,$(LANE_DIR)/rxlane.lef,$(LANE_DIR)/rxlane_slow.lib)

# Copies
# The top's GDS holds the lane's layout as a cell. The kit has one set of extraction
# rules, so one SPEF serves every corner. A LEF is written in the slow view's session
# and has no rule of its own, so its copy follows that view too.
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
define handoff_level
$(call handoff_copy,$(1)/$(1).gds,$(LAYOUT_BUILD)/$(1)/final.gds)
$(call handoff_copy,$(1)/$(1).v,$(LAYOUT_BUILD)/$(1)/final.v)
$(call handoff_copy,$(1)/$(1)_power.v,$(LAYOUT_BUILD)/$(1)/final_power.v)
$(call handoff_copy,$(1)/$(1).spef,$(LAYOUT_BUILD)/$(1)/final.spef)
$(call handoff_copy,$(1)/$(1).lef,$(LAYOUT_BUILD)/$(1)/$(1).lef)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(LAYOUT_BUILD)/$(1)/$(1)_slow.lib
$(foreach role,$(HANDOFF_ROLES),$(call handoff_copy,$(1)/$(1)_$(role).lib,$(LAYOUT_BUILD)/$(1)/$(1)_$(role).lib)
)
HANDOFF_FILES_$(1) = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v _power.v .spef .lef \
  $(foreach role,$(HANDOFF_ROLES),_$(role).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))

.PHONY: views check-views test-check-views
views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# VIEW CHECKS
# Reads every view back: Liberty, SDC, SPEF and netlists in the timer, LEF in openroad,
# GDS in KLayout. Exit 1 when a view is missing or can't be read.
check-views:
	@mkdir -p $(HANDOFF_DIR)/check
	scripts/check_views $(HANDOFF_DIR) $(HANDOFF_DIR)/check

test-check-views:
	tests/cases/check_views/run $(HANDOFF_DIR)
