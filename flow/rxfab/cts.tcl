source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set metrics_file [open $::env(REPORTS_DIR)/4_cts.tsv w]
set lane_insts [lane_instances]

# CLOCK TREES
# The core tree takes each lane's core_clk pin as a sink with the insertion delay of the
# lane's view, so that the lanes' registers are balanced with the top's. Each recovered
# clock runs from its south pin to its lane alone.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
set moved 0
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  incr moved [reorder_chain $k $SCAN_DOMAINS]
}
puts "scan: $moved flops ordered by clock latency, [sweep_dangling] dangling cells removed"
estimate_parasitics -placement

# PHY INPUTS
# The recovered clocks reach no edge-triggered register of the top's own, so the router's
# branch of at_mean_arrival leaves the PHY inputs' delays at the ideal edge, 300 ps
# ahead of the lanes' registers. Sign-off counts the lockup latches, which the tree
# balances with the lanes. The input nets are kept from hold repair, which would
# otherwise pad all 336 of them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(phy_rxdata|phy_rxelecidle)_} [$bterm getName]]} {
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        [$output getNet] setDoNotTouch 1
      }
    }
  }
}

# REPAIR
repair_design
unset_dont_use $HOLD_CELLS
set loop_nets [bond_loop_nets $lane_insts]
puts "bonding loop: [llength $loop_nets] nets kept from repair"
set_dont_touch $loop_nets
repair_timing -setup -hold -hold_margin $HOLD_MARGIN
unset_dont_touch $loop_nets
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
lane_clock_report $lane_insts [lindex $::env(BLOCK_LIB_FILES) 0]
clock_slacks
bond_loop_report $lane_insts $::env(REPORTS_DIR)/4_cts_bond.rpt
close $metrics_file
