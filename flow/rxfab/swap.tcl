source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/swap_stage.tcl
