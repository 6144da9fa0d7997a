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

# The port budgets count from the registers' mean clock arrival, which the constraints
# find as they are read: they are read again once the tree's wires are estimated, and
# before repair, since the balance and leaf buffers below move that mean.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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

# OUTPUT REGISTER LEAVES
# The adapter ports' budgets count from the core registers' mean arrival, and the tree
# may leave their output registers ahead of it. On each leaf net of output registers
# whose ports hold by less than OUTPUT_HOLD_TARGET, the first of OUTPUT_LEAF_CELLS that
# brings them there goes in front of those registers alone. A buffer is kept only while
# the ports' setup keeps OUTPUT_SETUP_GUARD, the registers' own inputs still hold, so that
# no hold cell moves from a port to an input, and the clock slew stays in its limit.
proc worst_slack_to {pins delay} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count [llength $pins] \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc output_leaf_state {ports inputs clock_pins} {
  set slew 0.0
  foreach pin $clock_pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list [worst_slack_to $ports min] [worst_slack_to $ports max] [worst_slack_to $inputs min] $slew
}

proc output_leaf_fits {state before} {
  global OUTPUT_SETUP_GUARD HOLD_MARGIN CTS_MAX_SLEW
  lassign $state hold setup inputs slew
  set input_floor [expr {min([lindex $before 2], $HOLD_MARGIN)}]
  expr {$setup >= $OUTPUT_SETUP_GUARD && $inputs >= $input_floor && $slew <= $CTS_MAX_SLEW}
}

set leaves [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match $OUTPUT_LEAF_PORTS [$bterm getName]]} {
    continue
  }
  set register [source_register [$bterm getNet]]
  if {$register eq ""} {
    error "clock tree: no register behind output port [$bterm getName]"
  }
  set leaf [[$register findITerm CLK] getNet]
  dict set leaves $leaf registers [$register getName] $register
  dict lappend leaves $leaf ports [get_ports [$bterm getName]]
}
set leaf_cells 0
dict for {leaf item} $leaves {
  set registers [dict values [dict get $item registers]]
  set ports [dict get $item ports]
  set clock_pins [lmap register $registers {get_pins [$register getName]/CLK}]
  set inputs {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend inputs [get_pins [$register getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set before [output_leaf_state $ports $inputs $clock_pins]
  set kept none
  set state $before
  if {[lindex $before 0] < $OUTPUT_HOLD_TARGET} {
    set points [lmap register $registers {inst_center $register}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    foreach cell $OUTPUT_LEAF_CELLS {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $clock_pins -location [list $x $y] \
        -buffer_name output_leaf_delay -net_name output_leaf_delay_net]
      if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
      }
      set inst [[ord::get_db_block] findInst $name]
      estimate_parasitics -placement
      set trial [output_leaf_state $ports $inputs $clock_pins]
      if {[lindex $trial 0] >= $OUTPUT_HOLD_TARGET && [output_leaf_fits $trial $before]} {
        set kept $cell
        set state $trial
        incr leaf_cells
        break
      }
      set output [[$inst findITerm Y] getNet]
      foreach register $registers {
        set iterm [$register findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
    }
  }
  puts [format "clock tree: leaf %s, %d output registers, port hold %.1f ps, setup %.1f ps, inputs' hold %.1f ps; %s; after: %.1f, %.1f, %.1f ps" \
    [$leaf getName] [llength $registers] {*}[lrange $before 0 2] $kept {*}[lrange $state 0 2]]
  if {$kept eq "none" && [lindex $before 0] < $OUTPUT_HOLD_TARGET} {
    puts "clock tree: leaf [$leaf getName] keeps its arrival, since no buffer met the target within the guards"
  }
}
metric output_leaf_nets [dict size $leaves]
metric output_leaf_cells $leaf_cells

# HALF-CYCLE LAUNCHERS
# A clock gate clocked on the opposite edge has half a period for its enable, and its clock
# pin leads its own gated registers. The tree pads the registers that launch the enable to
# its target with the other ungated leaves, through single-fanout buffers, so they launch
# after the register mean. Each leaf net that carries such launchers more than
# HALF_CYCLE_TOLERANCE after HALF_CYCLE_LEAD before the mean gets a leaf buffer for them
# alone, tapped one or two levels up the tree, with the cell that brings them nearest that
# aim. A trial is refused
# where hold from the launchers falls under HALF_CYCLE_HOLD_FLOOR (or under its value
# before, where that is lower) or setup into them under SETUP_MARGIN.
proc half_cycle_launchers {clock} {
  set block [ord::get_db_block]
  set launchers [dict create]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    if {[clock_root [[$gate findITerm CLK] getNet] $::SCAN_DOMAINS] ne $clock} {
      continue
    }
    set gate_falls [falls_on_clock $gate $::SCAN_DOMAINS]
    foreach start [get_fanin -to [get_pins [$gate getName]/ENA] -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_property $start instance]]
      if {![is_register_master [$inst getMaster]]} {
        continue
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {[clock_root $clock_net $::SCAN_DOMAINS] eq $clock && [falls_on_clock $inst $::SCAN_DOMAINS] != $gate_falls} {
        dict set launchers [$clock_net getName] [$inst getName] [$gate getName]
      }
    }
  }
  return $launchers
}

set half_cycle_cells 0
set block [ord::get_db_block]
foreach clock $HALF_CYCLE_CLOCKS {
  set latencies [lmap item [clock_latencies $clock] {lindex $item 1}]
  set clock_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict for {leaf_name launchers} [half_cycle_launchers $clock] {
    set leaf [$block findNet $leaf_name]
    set names [dict keys $launchers]
    lassign [launcher_state $names $clock] latency hold setup hold_end
    set line "clock tree: [join $names {, }] on $leaf_name ([join [lsort -unique [dict values $launchers]] {, }])"
    puts "$line at [format %.1f $latency] ps, [format %+.1f [expr {$latency - $clock_mean}]] ps from the mean, hold [format %.1f $hold] ps ($hold_end), setup into them [format %.1f $setup] ps"
    set aim [expr {$clock_mean - $HALF_CYCLE_LEAD}]
    if {$latency - $aim <= $HALF_CYCLE_TOLERANCE} {
      continue
    }
    set hold_floor [expr {min($hold, $HALF_CYCLE_HOLD_FLOOR)}]
    set setup_floor [expr {min($setup, $SETUP_MARGIN)}]
    incr half_cycle_cells [launcher_leaf $names $leaf $clock $aim $latency $HALF_CYCLE_TOLERANCE \
      $hold_floor $setup_floor $HALF_CYCLE_CELLS half_cycle_leaf]
  }
}
metric half_cycle_leaf_cells $half_cycle_cells

# SCAN ORDER
set moved 0
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  incr moved [reorder_chain $k $SCAN_DOMAINS]
}
puts "scan: $moved flops ordered by clock latency, [sweep_dangling] dangling cells removed"
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
