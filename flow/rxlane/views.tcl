source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl

# VIEWS FOR THE TOP
# From the routed lane with extracted wires.
# One session a corner, so that each view holds only its own corner's delays, with the
# SDC read without its driving cells, which the model would otherwise count into every
# arc. The abstract comes with the slow view.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
set role [dict get {SS slow TT typical FF fast} $LIB_CORNER]
write_timing_model -library_name rxlane_$role -cell_name rxlane $::env(RESULTS_DIR)/rxlane_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rxlane.lef
}
