source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
source $::env(FLOW_DIR)/common/eco_spares.tcl
source $::env(FLOW_DIR)/common/eco_timing.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_def_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set metrics_file [open $::env(REPORTS_DIR)/6_final.tsv w]
set block [ord::get_db_block]

# OUTPUTS
# The DEF is the spliced one, so the held nets keep their text; the rest is written here.
write_db $::env(RESULTS_DIR)/final.odb
write_verilog $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_power.v

# EXTRACTED TIMING
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/final.spef
eco_scenes_setup $::env(RESULTS_DIR)/final.spef
set worst [scene_worst]
dict for {key slacks} $worst {
  metric "worst_setup_hold:$key" [join $slacks /]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold.rpt

# NETS OF THE CHANGE
# Every net that a stage of the change connected or cut, and so routed again: the bound of
# sign-off's nets_rerouted.
set changed_nets {}
foreach list $::env(ECO_NET_LISTS) {
  lappend changed_nets {*}[read_lines $list]
}
set changed_nets [lsort -unique $changed_nets]
set file [open $::env(RESULTS_DIR)/final_nets.txt w]
puts $file [join $changed_nets \n]
close $file
metric nets_connected_or_cut [llength $changed_nets]

# NEW ENDPOINTS
# Each endpoint of the change keeps 13 ps of hold at the router's extraction.
set HOLD_TARGET 13.0
set report [open $::env(REPORTS_DIR)/6_final_endpoints.tsv w]
puts $report "endpoint\thold_ps\tsetup_ps"
set short 0
foreach pin [read_lines $::env(ECO_ENDPOINTS)] {
  set hold [pin_slack $pin min]
  set setup [pin_slack $pin max]
  puts $report "$pin\t[expr {$hold eq "" ? "none" : [format %.2f $hold]}]\t[expr {$setup eq "" ? "none" : [format %.2f $setup]}]"
  if {$hold ne "" && $hold < $HOLD_TARGET} {
    puts "eco final: $pin holds [format %.2f $hold] ps"
    incr short
  }
}
close $report
metric endpoints_under_hold_target $short
close $metrics_file
if {$short > 0} {
  error "eco final: $short endpoints of the change under $HOLD_TARGET ps of hold"
}
