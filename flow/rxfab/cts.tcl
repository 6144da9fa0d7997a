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
# The tree builder balances a lane pin coarsely: the lanes' registers came up to 15 ps
# ahead of the top's. A lane's registers lie at the pin's arrival plus the view's register
# latency. One buffer in front of a pin adds 28 to 43 ps with its size, and a tap one
# level up the tree takes 46 ps or more off, so neither alone reaches 10 ps. Each lane that is
# off by more than LANE_BALANCE_TOLERANCE gets the chain of none, one or two buffers, fed
# from its own tree net or from the net one level up, that brings its registers nearest
# the top registers' mean.
proc lane_clock_error {pin} {
  expr {[clock_pin_latency $pin core_clk] + $::lane_inside - $::top_mean}
}

proc insert_balance_cell {cell pin iterm} {
  lassign [iterm_center $iterm] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x [expr {$y + 2.0}]] \
    -buffer_name lane_clock_balance -net_name lane_clock_balance_net]
  if {[catch {get_full_name $buffer} name]} {
    set name [$buffer getName]
  }
  [ord::get_db_block] findInst $name
}

# A chain of cells between the tap and the lane pin; returns the cells, the one at the tap
# first. Each cell goes in just ahead of the pin, so the first one made ends at the tap.
proc build_balance_chain {pin iterm tap cells} {
  set chain {}
  foreach cell $cells {
    lappend chain [insert_balance_cell $cell $pin $iterm]
  }
  set head [expr {[llength $chain] > 0 ? [[lindex $chain 0] findITerm A] : $iterm}]
  if {[$head getNet] ne $tap} {
    $head disconnect
    $head connect $tap
  }
  return $chain
}

proc remove_balance_chain {iterm chain feed} {
  set head [expr {[llength $chain] > 0 ? [[lindex $chain 0] findITerm A] : $iterm}]
  $head disconnect
  $head connect $feed
  foreach cell [lreverse $chain] {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

set top_latencies [lmap item [clock_latencies core_clk] {lindex $item 1}]
set top_mean [expr {[tcl::mathop::+ {*}$top_latencies] / [llength $top_latencies]}]
set lane_inside [view_insertion_delay [lindex $::env(BLOCK_LIB_FILES) 0] core_clk]
set chains {{}}
foreach first $LANE_BALANCE_CELLS {
  lappend chains [list $first]
  foreach second $LANE_BALANCE_CELLS {
    lappend chains [list $first $second]
  }
}
set balance_cells 0
set balance_taps_moved 0
dict for {index inst} $lane_insts {
  set iterm [$inst findITerm core_clk]
  set pin [get_pins [$inst getName]/core_clk]
  set error [lane_clock_error $pin]
  set start $error
  if {abs($error) > $LANE_BALANCE_TOLERANCE} {
    set feed [$iterm getNet]
    set taps [list $feed]
    set driver [net_driver $feed]
    if {$driver ne "" && [lindex $driver 0] ne "port" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend taps [[[$driver getInst] findITerm A] getNet]
    }
    set best [list $feed {} $error]
    foreach tap $taps {
      foreach cells $chains {
        if {$tap eq $feed && [llength $cells] == 0} {
          continue
        }
        set chain [build_balance_chain $pin $iterm $tap $cells]
        estimate_parasitics -placement
        set trial [lane_clock_error $pin]
        remove_balance_chain $iterm $chain $feed
        if {abs($trial) < abs([lindex $best 2])} {
          set best [list $tap $cells $trial]
        }
      }
    }
    lassign $best tap cells
    build_balance_chain $pin $iterm $tap $cells
    estimate_parasitics -placement
    set error [lane_clock_error $pin]
    incr balance_cells [llength $cells]
    if {$tap ne $feed} {
      incr balance_taps_moved
    }
  }
  metric lane_balance_error_ps:$index [format %.1f $error]
  puts "clock tree: lane $index core registers [format %+.1f $start] ps from the top's mean of [format %.1f $top_mean] ps, [format %+.1f $error] ps after balance"
}
metric lane_balance_cells $balance_cells
metric lane_balance_taps_moved $balance_taps_moved

# SCAN ORDER
set moved 0
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  incr moved [reorder_chain $k $SCAN_DOMAINS]
}
puts "scan: $moved flops ordered by clock latency, [sweep_dangling] dangling cells removed"
estimate_parasitics -placement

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
puts "place: [fence_phy_cells] cells on the PHY inputs fenced into the strip"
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
