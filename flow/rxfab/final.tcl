source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/final_stage.tcl

# LANES AND THE BONDING LOOP
set lane_insts [lane_instances]
lane_clock_report $lane_insts [lindex $::env(BLOCK_LIB_FILES) 0]
bond_loop_report $lane_insts $::env(REPORTS_DIR)/6_final_bond.rpt

# HOLD CELLS
hold_cell_report $SCAN_DOMAINS
close $metrics_file
