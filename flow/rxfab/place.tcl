source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/scan_tree.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set metrics_file [open $::env(REPORTS_DIR)/3_place.tsv w]

# FIRST PLACEMENT
global_placement -skip_io -density $PLACE_DENSITY

# LANES AND THEIR SEGMENTS
set lane_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $LANE_MASTER} {
    continue
  }
  foreach bterm [[[$inst findITerm $LANE_CLOCK_PORT] getNet] getBTerms] {
    regexp {_(\d+)$} [$bterm getName] -> index
  }
  dict set lane_insts $index $inst
}
set segment_domain [dict create]
set segment_flops [dict create]
set scan_table [open $::env(BLOCK_SCAN_FILES)]
gets $scan_table
while {[gets $scan_table line] >= 0} {
  lassign [split $line "\t"] segment domain count
  dict set segment_domain $segment $domain
  dict set segment_flops $segment $count
}
close $scan_table
set segments [dict size $segment_domain]
set port_count [expr {[dict size $lane_insts] / $LANES_PER_PORT}]
if {$segments * $port_count != $SCAN_CHAINS} {
  error "scan: $port_count ports of $segments lane segments do not make $SCAN_CHAINS chains"
}

# OWN FLOPS
set own {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet] $SCAN_DOMAINS]
  if {$domain eq ""} {
    error "scan: [$inst getName] has no clock from $SCAN_DOMAINS"
  }
  lassign [inst_center $inst] x y
  lappend own [list $inst $x $y $domain]
}
set own [lsort -real -index 1 $own]

# CHAIN LENGTHS
# Chain 8p + j threads segment j of the four lanes of port p. The top's own flops even
# out the chain lengths, taken from west to east in chain order.
set lane_part {}
set total [llength $own]
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  set flops [expr {$LANES_PER_PORT * [dict get $segment_flops [expr {$k % $segments}]]}]
  lappend lane_part $flops
  incr total $flops
}
set target [expr {double($total) / $SCAN_CHAINS}]
set wanted [lmap part $lane_part {expr {max(0.0, $target - $part)}}]
set wanted_sum [tcl::mathop::+ {*}$wanted]
set taken 0
set scan_lockups {}
set summary [open $::env(RESULTS_DIR)/rxfab_scan.tsv w]
puts $summary "chain\tlanes\tlane_flops\town_flops\tlockups"

for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  set port [expr {$k / $segments}]
  set segment [expr {$k % $segments}]
  set domain [dict get $segment_domain $segment]

  # Lanes nearest the chain's scan_in pin come first.
  lassign [bterm_center [$block findBTerm "scan_in\[$k\]"]] px py
  set order {}
  for {set l 0} {$l < $LANES_PER_PORT} {incr l} {
    set inst [dict get $lane_insts [expr {$port * $LANES_PER_PORT + $l}]]
    lassign [iterm_center [$inst findITerm "scan_in\[$segment\]"]] x y
    lappend order [list $inst [expr {abs($x - $px) + abs($y - $py)}]]
  }
  set elements {}
  foreach item [lsort -real -index 1 $order] {
    lappend elements [list block [lindex $item 0] $segment $domain]
  }

  # Own flops: a share of the west-to-east order, grouped by clock.
  if {$k == $SCAN_CHAINS - 1} {
    set count [expr {[llength $own] - $taken}]
  } else {
    set count [expr {$wanted_sum > 0 ? round([lindex $wanted $k] / $wanted_sum * [llength $own]) : 0}]
    set count [expr {min($count, [llength $own] - $taken)}]
  }
  set share [lrange $own $taken [expr {$taken + $count - 1}]]
  incr taken $count
  set by_domain [dict create]
  foreach item $share {
    dict lappend by_domain [lindex $item 3] [lrange $item 0 2]
  }
  set tail {}
  foreach own_domain [lsort [dict keys $by_domain]] {
    foreach item [order_group [dict get $by_domain $own_domain] $own_domain $SCAN_DOMAINS] {
      lappend tail [list flop [lindex $item 0] QN $own_domain]
    }
  }
  set before [llength $scan_lockups]
  stitch_chain $k [concat $elements $tail]
  puts $summary "$k\t[join [lmap element $elements {[lindex $element 1] getName}] ,]\t[lindex $lane_part $k]\t[llength $tail]\t[expr {[llength $scan_lockups] - $before}]"
  puts "scan: chain $k, segment $segment ($domain) of [llength $elements] lanes, [llength $tail] own flops"
}
close $summary

# TEST CONTROL TREES
foreach port {scan_en scan_mode} {
  set roots [build_scan_tree $port $SCAN_TREE_FANOUT]
  puts "scan: $port tree with $roots loads on the port"
}
puts "scan: [sweep_dangling] dangling cells removed"

# The constraints give scan ports the clock of the segment behind them, so they are
# read again now that the chains exist.
read_sdc $::env(SDC_FILE)

# PINS AND PLACEMENT
source $::env(FLOW_DIR)/rxfab/pins.tcl
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -group_path_count 3 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
  -format end > $::env(REPORTS_DIR)/3_place_failing.rpt
clock_slacks

# BONDING LOOP
# From the lanes' flag pins through the bonding controller to rd_slot and bond_hold of
# the lanes of the same port, timed through the lanes' placed views.
set period [get_property [get_clocks core_clk] period]
set flag_pins {}
set control_pins {}
dict for {index inst} $lane_insts {
  foreach pin $BOND_FLAG_PINS {
    lappend flag_pins [get_pins [$inst getName]/$pin]
  }
  foreach pin $BOND_CONTROL_PINS {
    lappend control_pins [get_pins [$inst getName]/$pin]
  }
}
report_checks -through $flag_pins -to $control_pins -path_delay max -group_path_count 4 \
  -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/3_place_bond.rpt
set worst ""
foreach path [find_timing_paths -through $flag_pins -to $control_pins -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set points [path_points $path]
    set leg1 ""
    foreach point $points {
      if {[regexp "/([join $BOND_FLAG_PINS |])\$" [lindex $point 0]]} {
        set leg1 [lindex $point 1]
      }
    }
    set arrival [get_property $path arrival]
    set worst [list $slack $leg1 [expr {$arrival - $leg1}] \
      [expr {$period - $CORE_SETUP_UNCERTAINTY - [get_property $path required]}] \
      [lindex $points 0 0] [lindex $points end 0]]
  }
}
if {$worst eq ""} {
  error "bonding loop: no timed path from the lanes' flags to their read controls"
}
metric bond_loop_slack_ps [format %.1f [lindex $worst 0]]
metric bond_loop_leg1_ps [format %.1f [lindex $worst 1]]
metric bond_loop_leg2_ps [format %.1f [lindex $worst 2]]
metric bond_loop_leg3_ps [format %.1f [lindex $worst 3]]
metric bond_loop_path "[lindex $worst 4] -> [lindex $worst 5]"

# CONGESTION
congestion_summary $::env(REPORTS_DIR)/3_place_congestion.rpt
close $metrics_file
