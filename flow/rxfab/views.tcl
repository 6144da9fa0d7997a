source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl

# VIEWS FOR CHIP INTEGRATION
# One session a corner, with the lanes' view of that corner only, so that the fast view
# never takes the slow corner's delays. The SDC comes without its driving cells, which
# the model would otherwise count into every arc. The kit has one set of RC rules, so the
# final stage's SPEF serves every corner.
read_spef [file rootname $::env(STAGE_INPUT)].spef
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set role [dict get {SS slow TT typical FF fast} $LIB_CORNER]
write_timing_model -library_name rxfab_$role -cell_name rxfab $::env(RESULTS_DIR)/rxfab_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rxfab.lef
}
