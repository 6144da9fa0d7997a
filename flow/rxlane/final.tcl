source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
source $::env(FLOW_DIR)/common/final_stage.tcl

# BONDING LOOP, LANE LEGS
bond_leg_report [get_ports $BOND_FLAG_PORTS] [get_ports $BOND_CONTROL_PORTS]

# HOLD CELLS
hold_cell_report $SCAN_DOMAINS
close $metrics_file
