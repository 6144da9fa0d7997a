source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl
source $::env(FLOW_DIR)/common/mode_repair.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set metrics_file [open $::env(REPORTS_DIR)/4_cts.tsv w]

# CLOCK TREES
# The rx and core trees start at their root gates, and the write clock mux starts a
# tree of its own for the write launch registers. The macros join the register trees
# after the build.
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW
attach_macro_clocks $detached

# Port budgets now count from the trees' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BOND FLAG LAUNCHERS
# The bonding loop gives a flag 120 ps from the lane's mean clock arrival to its pin, so a
# flag register on a late leaf loses that lateness from its setup. Each leaf net that
# carries flag registers more than BOND_LAUNCH_TOLERANCE after the mean gets a leaf buffer
# for them alone, as the top does for its half-cycle launchers.
set block [ord::get_db_block]
set latencies [lmap item [clock_latencies core_clk] {lindex $item 1}]
set clock_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set flag_launchers [dict create]
foreach start [get_fanin -to [get_ports $BOND_FLAG_PORTS] -startpoints_only -flat] {
  if {[$start is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_property $start instance]]
  if {[is_register_master [$inst getMaster]]} {
    dict lappend flag_launchers [[[$inst findITerm CLK] getNet] getName] [$inst getName]
  }
}
set flag_leaf_cells 0
dict for {leaf_name names} $flag_launchers {
  set names [lsort -unique $names]
  lassign [launcher_state $names core_clk] latency hold setup hold_end
  puts "clock tree: [join $names {, }] on $leaf_name at [format %.1f $latency] ps, [format %+.1f [expr {$latency - $clock_mean}]] ps from the mean, hold [format %.1f $hold] ps ($hold_end), setup into them [format %.1f $setup] ps"
  if {$latency - $clock_mean <= $BOND_LAUNCH_TOLERANCE} {
    continue
  }
  incr flag_leaf_cells [launcher_leaf $names [$block findNet $leaf_name] core_clk $clock_mean $latency \
    $BOND_LAUNCH_TOLERANCE [expr {min($hold, $BOND_LAUNCH_HOLD_FLOOR)}] [expr {min($setup, $SETUP_MARGIN)}] \
    $BOND_LAUNCH_CELLS bond_flag_leaf]
}
metric bond_flag_leaf_cells $flag_leaf_cells

# SCAN ORDER
set moved 0
for {set k 0} {$k < $SCAN_SEGMENTS} {incr k} {
  incr moved [reorder_chain $k $SCAN_DOMAINS]
}
puts "scan: $moved flops ordered by clock latency, [sweep_dangling] dangling cells removed"
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -hold -hold_margin $HOLD_MARGIN
repair_other_modes {estimate_parasitics -placement}
repair_timing -setup -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/4_cts_hold.rpt
clock_report
clock_slacks
bond_leg_report [get_ports $BOND_FLAG_PORTS] [get_ports $BOND_CONTROL_PORTS]
close $metrics_file
