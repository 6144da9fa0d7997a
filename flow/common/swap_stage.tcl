source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/eco_reports.tcl
source $::env(FLOW_DIR)/common/vt_swap.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set metrics_file [open $::env(REPORTS_DIR)/5_swap.tsv w]
set start [clock seconds]

# MODES AND CORNERS
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/5_swap.spef
set eco_scenes [swap_scenes $::env(RESULTS_DIR)/5_swap.spef]
set before_slacks [scene_slacks before]
set before_setup [endpoint_slacks [setup_scenes $eco_scenes] max [expr {$SWAP_SETUP_GUARD + $SWAP_REPORT_WINDOW}]]
set before_hold [endpoint_slacks [dict keys $eco_scenes] min [expr {$SWAP_HOLD_FLOOR + $SWAP_REPORT_WINDOW}]]
set leakage_before [cell_leakage [lindex $HOLD_CORNERS 0]]
set narrow_before [llength [narrow_implant_runs $IMPLANT_MIN_WIDTH]]
set low_vt_before [low_vt_cells]
metric low_vt_cells:before $low_vt_before

# CANDIDATES
set clock_cells [clock_network_cells {func shift mbist}]
set tight_clocks [tight_budget_clocks $eco_scenes]
lassign [swap_candidates $clock_cells $tight_clocks] swap_cells kept_by_reason
metric clock_network_cells [dict size $clock_cells]
metric tight_budget_clocks [llength $tight_clocks]
puts "vt swap: registers kept on clocks with tight port budgets: [join $tight_clocks { }]"
dict for {reason count} $kept_by_reason {
  metric low_vt_kept:$reason $count
}

# SWAP
set swap_kept [dict create]
set swap_updates 0
set refused [swap_passes $before_setup $before_hold $eco_scenes]

# IMPLANT RUNS
# A swap beside a low-Vt run that would be left narrower than the implant width goes back.
foreach run [narrow_implant_runs $IMPLANT_MIN_WIDTH] {
  foreach inst $run {
    if {$inst ne "" && [dict exists $swap_kept [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
      dict unset swap_kept [$inst getName]
    }
  }
}
set narrow_after [llength [narrow_implant_runs $IMPLANT_MIN_WIDTH]]
write_db $::env(RESULTS_DIR)/5_swap.odb

# FIGURES
set swapped_by_class [dict create flop 0 hold 0 logic 0]
dict for {name item} $swap_cells {
  if {[dict exists $swap_kept $name]} {
    dict incr swapped_by_class [lindex $item 1]
  }
}
dict for {class count} $swapped_by_class {
  metric cells_swapped:$class $count
}
metric swaps_refused $refused
metric low_vt_cells:after [low_vt_cells]
metric narrow_implant_runs:before $narrow_before
metric narrow_implant_runs:after $narrow_after
set after_slacks [scene_slacks after]
set leakage_after [cell_leakage [lindex $HOLD_CORNERS 0]]
metric cell_leakage_uw:[lindex $HOLD_CORNERS 0]:before [format %.3f $leakage_before]
metric cell_leakage_uw:[lindex $HOLD_CORNERS 0]:after [format %.3f $leakage_after]
metric timing_updates $swap_updates
endpoint_report $::env(REPORTS_DIR)/5_swap_endpoints.tsv $before_setup $before_hold $eco_scenes
metric swap_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
close $metrics_file

# REPORT
set report [open $::env(REPORTS_DIR)/5_swap.rpt w]
puts $report "Low-Vt cells: $low_vt_before before, [low_vt_cells] after;\
  swapped: [dict get $swapped_by_class flop] flops, [dict get $swapped_by_class hold] hold cells,\
  [dict get $swapped_by_class logic] other cells."
puts $report "Kept low-Vt: [join [lmap {reason count} $kept_by_reason {string cat "$reason $count"}] {, }];\
  [expr {[dict size $swap_cells] - [dict size $swap_kept]}] more by timing."
puts $report "Setup guard $SWAP_SETUP_GUARD ps at [lindex $HOLD_CORNERS 0], hold floor $SWAP_HOLD_FLOOR ps\
  (+$SWAP_HOLD_ROOM ps in the stage); narrow implant runs $narrow_before before, $narrow_after after."
puts $report "Standard-cell leakage at [lindex $HOLD_CORNERS 0]: [format %.3f $leakage_before] uW before,\
  [format %.3f $leakage_after] uW after."
puts $report ""
puts $report [format "%-11s %-6s %8s %8s  %s" mode:corner check before after "worst endpoint after"]
dict for {key checks} $before_slacks {
  foreach check {setup hold} {
    lassign [dict get $after_slacks $key $check] after_slack - endpoint
    puts $report [format "%-11s %-6s %8s %8s  %s" $key $check [lindex [dict get $checks $check] 0] $after_slack $endpoint]
  }
}
puts $report "Slacks in ps, from the router's extraction of the routed wires."
close $report
