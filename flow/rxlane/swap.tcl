source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
source $::env(FLOW_DIR)/common/swap_stage.tcl
