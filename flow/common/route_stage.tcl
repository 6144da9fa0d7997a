source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/mode_repair.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set metrics_file [open $::env(REPORTS_DIR)/5_route.tsv w]

# GLOBAL ROUTE AND REPAIR
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_global_route_congestion.rpt
estimate_parasitics -global_routing

# The port budgets' reference registers are chosen as the constraints are read. A level
# that sets PORT_REFERENCE_ON_WIRES has them read again on the estimated wires.
if {[info exists PORT_REFERENCE_ON_WIRES] && $PORT_REFERENCE_ON_WIRES} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
repair_design
if {[info exists HOLD_CELLS]} {
  unset_dont_use $HOLD_CELLS
}
# A top keeps its bonding loop from repair.
set loop_nets {}
if {[info exists LANE_MASTER]} {
  set loop_nets [bond_loop_nets [lane_instances]]
  set_dont_touch $loop_nets
}
repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
repair_other_modes {estimate_parasitics -global_routing}
repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
if {[llength $loop_nets] > 0} {
  unset_dont_touch $loop_nets
}
puts "place: [fence_phy_cells] cells on the PHY inputs fenced into the strip"
detailed_placement
check_placement -verbose
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_global_route_congestion.rpt
estimate_parasitics -global_routing
clock_slacks
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ANTENNAS
# The kit's technology LEF has no antenna rules; the check is run to show that.
check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
set markers [finish_route]
metric router_markers $markers
write_db $::env(RESULTS_DIR)/5_route.odb
close $metrics_file
