source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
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

# LANE CLOCK BALANCE
# The tree builder balances a lane pin coarsely: the lanes' registers came 10 to 40 ps
# ahead of the top's. Each round tries every balance buffer in front of the lane's core_clk
# pin and keeps the one that brings the lane's registers (the pin's arrival plus the view's
# register latency) nearest the mean of the top's own registers. One buffer moves a lane by
# about 33 ps, so a lane may end up to LANE_BALANCE_LATE_LIMIT late: far fewer paths run
# from the top into a lane than out of it, so a late lane costs fewer hold cells than an
# early one.
proc lane_clock_error {pin} {
  expr {[clock_pin_latency $pin core_clk] + $::lane_inside - $::top_mean}
}

proc remove_balance_buffer {buffer iterm feed} {
  if {[catch {get_full_name $buffer} name]} {
    set name [$buffer getName]
  }
  set buffer_inst [[ord::get_db_block] findInst $name]
  set output [[$buffer_inst findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $feed
  odb::dbInst_destroy $buffer_inst
  odb::dbNet_destroy $output
}

set top_latencies [lmap item [clock_latencies core_clk] {lindex $item 1}]
set top_mean [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]
set lane_inside [view_insertion_delay [lindex $::env(BLOCK_LIB_FILES) 0] core_clk]
set balance_buffers 0
dict for {index inst} $lane_insts {
  set iterm [$inst findITerm core_clk]
  set pin [get_pins [$inst getName]/core_clk]
  set error [lane_clock_error $pin]
  set start $error
  while {abs($error) > $LANE_BALANCE_TOLERANCE && $error < 0} {
    lassign [iterm_center $iterm] x y
    set best ""
    foreach cell $LANE_BALANCE_BUFFERS {
      set feed [$iterm getNet]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x [expr {$y + 2.0}]] \
        -buffer_name lane_clock_balance -net_name lane_clock_balance_net]
      estimate_parasitics -placement
      set trial [lane_clock_error $pin]
      remove_balance_buffer $buffer $iterm $feed
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
        set best [list $cell $trial]
      }
    }
    if {[lindex $best 1] > $LANE_BALANCE_LATE_LIMIT} {
      estimate_parasitics -placement
      break
    }
    insert_buffer -buffer_cell [lindex $best 0] -load_pins $pin -location [list $x [expr {$y + 2.0}]] \
      -buffer_name lane_clock_balance -net_name lane_clock_balance_net
    estimate_parasitics -placement
    set error [lane_clock_error $pin]
    incr balance_buffers
  }
  puts "clock tree: lane $index core registers [format %+.1f $start] ps from the top's mean of [format %.1f $top_mean] ps, [format %+.1f $error] ps after balance"
}
metric lane_balance_buffers $balance_buffers

# SCAN ORDER
set moved 0
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  incr moved [reorder_chain $k $SCAN_DOMAINS]
}
puts "scan: $moved flops ordered by clock latency, [sweep_dangling] dangling cells removed"
estimate_parasitics -placement

# PHY AND RECOVERED-CLOCK SCAN INPUTS
# The recovered clocks reach no edge-triggered register of the top's own, so the router's
# branch of at_mean_arrival leaves the PHY inputs' delays at the ideal edge, 300 ps
# ahead of the lanes' registers. Sign-off counts the lockup latches, which the tree
# balances with the lanes. The input nets are kept from hold repair, which would
# otherwise pad all 336 of them. The same holds for the scan inputs of chains that start
# on a lane's recovered-clock segment: padded for shift, they missed setup in func.
set lane_segments [dict create]
set scan_table [open [file join [file dirname [lindex $::env(BLOCK_LIB_FILES) 0]] rxlane_scan.tsv]]
gets $scan_table
while {[gets $scan_table line] >= 0} {
  lassign [split $line "\t"] segment domain
  dict set lane_segments $segment $domain
}
close $scan_table
set rx_scan_inputs {}
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  if {[dict get $lane_segments [expr {$k % [dict size $lane_segments]}]] eq "rx_clk"} {
    lappend rx_scan_inputs "scan_in\[$k\]"
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(phy_rxdata|phy_rxelecidle)_} [$bterm getName]] || [lsearch -exact $rx_scan_inputs [$bterm getName]] >= 0} {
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

# APB INPUTS
# The APB inputs keep their budget's minimum delay of 0, so pclk's 150 ps of hold
# uncertainty falls on them. Each input's delay goes once, in a chain of delay cells behind
# its port buffer and ahead of its fanout, sized at the fast corner from the slack that one
# cell gains: repair would otherwise pad each register that the input reaches. The chains
# are kept from later repair, which would take them for spare buffers.
repair_design
unset_dont_use $HOLD_CELLS
proc hold_slack_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
  expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1e6}
}
set chains {}
foreach port [get_ports $APB_INPUT_PORTS] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffer [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$buffer eq ""} {
    continue
  }
  set output [$buffer findITerm Y]
  set slack [hold_slack_through [get_pins [$buffer getName]/Y]]
  if {$slack < $HOLD_MARGIN} {
    lappend chains [list $output $slack]
  }
}
proc append_delay_cell {output} {
  set net [$output getNet]
  set cell [insert_buffer -buffer_cell $::APB_DELAY_CELL -net [get_nets [$net getName]] \
    -buffer_name apb_hold_delay -net_name apb_hold_delay_net]
  if {[catch {get_full_name $cell} name]} {
    set name [$cell getName]
  }
  set inst [[ord::get_db_block] findInst $name]
  lappend ::apb_delay_cells $inst
  $inst findITerm Y
}
set apb_delay_cells {}
set tails {}
foreach item $chains {
  lappend tails [append_delay_cell [lindex $item 0]]
}
estimate_parasitics -placement
set delay_cells [llength $tails]
foreach item $chains tail $tails {
  lassign $item output before
  set after [hold_slack_through [get_pins [[$tail getInst] getName]/Y]]
  set gain [expr {max($after - $before, 1.0)}]
  set more [expr {int(ceil(($HOLD_MARGIN - $after) / $gain))}]
  for {set n 0} {$n < $more} {incr n} {
    set tail [append_delay_cell $tail]
    incr delay_cells
  }
}
foreach inst $apb_delay_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
metric apb_input_delay_cells $delay_cells
puts "apb inputs: $delay_cells delay cells on [llength $chains] inputs"

# REPAIR
set loop_nets [bond_loop_nets $lane_insts]
puts "bonding loop: [llength $loop_nets] nets kept from repair"
set_dont_touch $loop_nets
repair_timing -setup -hold -hold_margin $HOLD_MARGIN
repair_other_modes {estimate_parasitics -placement}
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
