source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/scan_tree.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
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

# Falling-edge flops (the held configuration word) join the chains after the shares are
# cut, so that each clock's group in a chain holds a rising-edge flop to end on.
set falling_own [lmap item $own {expr {[falls_on_clock [lindex $item 0] $SCAN_DOMAINS] ? $item : [continue]}}]
set own [lmap item $own {expr {[falls_on_clock [lindex $item 0] $SCAN_DOMAINS] ? [continue] : $item}}]

proc chain_end_flop {inst domain} {
  expr {![falls_on_clock $inst $::SCAN_DOMAINS] && ![synchroniser_first_stage $inst $domain $::SCAN_DOMAINS]}
}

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

# SHARES
# Own flops: a share of the west-to-east order for each chain.
set shares {}
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  if {$k == $SCAN_CHAINS - 1} {
    set count [expr {[llength $own] - $taken}]
  } else {
    set count [expr {$wanted_sum > 0 ? round([lindex $wanted $k] / $wanted_sum * [llength $own]) : 0}]
    set count [expr {min($count, [llength $own] - $taken)}]
  }
  set share [lrange $own $taken [expr {$taken + $count - 1}]]
  incr taken $count
  lappend shares $share
}

# A clock's flops in a share that has none to end its group on (synchronisers' first
# stages alone) go with the falling-edge flops.
for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
  set share [lindex $shares $k]
  foreach share_domain [lsort -unique [lmap item $share {lindex $item 3}]] {
    set group [lmap item $share {expr {[lindex $item 3] eq $share_domain ? $item : [continue]}}]
    set ends [lmap item $group {expr {[chain_end_flop [lindex $item 0] $share_domain] ? $item : [continue]}}]
    if {[llength $ends] == 0} {
      lappend falling_own {*}$group
      set share [lmap item $share {expr {[lindex $item 3] eq $share_domain ? [continue] : $item}}]
    }
  }
  lset shares $k $share
}
set falling_own [lsort -real -index 1 $falling_own]

# Each clock's set-aside flops are dealt, west to east, in even blocks to the chains whose
# share of that clock can end a group.
foreach domain [lsort -unique [lmap item $falling_own {lindex $item 3}]] {
  set chains {}
  for {set k 0} {$k < $SCAN_CHAINS} {incr k} {
    set ends [lmap item [lindex $shares $k] {
      expr {[lindex $item 3] eq $domain && [chain_end_flop [lindex $item 0] $domain] ? [lindex $item 1] : [continue]}
    }]
    if {[llength $ends] > 0} {
      lappend chains [list $k [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}]]
    }
  }
  if {[llength $chains] == 0} {
    error "scan: no chain can end a $domain group"
  }
  set chains [lsort -real -index 1 $chains]
  set flops [lmap item $falling_own {expr {[lindex $item 3] eq $domain ? $item : [continue]}}]
  set block_size [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  for {set n 0} {$n < [llength $flops]} {incr n} {
    set k [lindex $chains [expr {$n / $block_size}] 0]
    lset shares $k [concat [lindex $shares $k] [list [lindex $flops $n]]]
  }
}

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

  set share [lindex $shares $k]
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
# mbist_mode is constant in the flow, so repair leaves its loads alone. It reaches them
# through inverters, whose outputs get trees like the scan controls.
foreach port {scan_en scan_mode mbist_mode} {
  set roots [build_scan_tree $port $SCAN_TREE_FANOUT]
  puts "scan: $port tree with $roots loads on the port"
}
set index 0
foreach net [wide_nets_behind mbist_mode $SCAN_TREE_FANOUT] {
  set roots [build_net_tree $net mbist_mode_copy_[incr index] $SCAN_TREE_FANOUT]
  puts "scan: mbist_mode copy [$net getName] tree with $roots loads on the net"
}
puts "scan: [sweep_dangling] dangling cells removed"

# The constraints give scan ports the clock of the segment behind them, so they are
# read again now that the chains exist.
read_sdc $::env(SDC_FILE)

# PINS AND PLACEMENT
source $::env(FLOW_DIR)/rxfab/pins.tcl
# The placer's timing-driven repair buffered the bonding loop (a delay cell on a lane's
# bond_hold), so the loop's nets are kept from it, as from every later repair.
set loop_nets [bond_loop_nets $lane_insts]
set_dont_touch $loop_nets
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# PORT BUFFERS
# The PHY inputs got theirs in the fenced strip at the floorplan, and the test controls
# drive their trees, so the other inputs are buffered here by hand.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [regexp {^(phy_|rx_rst_n_|rx_clk_|scan_en$|scan_mode$|mbist_mode$|core_clk$|pclk$)} $name]} {
    continue
  }
  lassign [bterm_center $bterm] x y
  set buffer [new_inst $PORT_BUFFER_CELL "input_buffer_$port_buffers" $x $y]
  set load_net [new_net "input_buffer_${port_buffers}_out"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  incr port_buffers
}
puts "place: $port_buffers input buffers"

# REVISION TIES
# Each tie cell of the ID's revision byte goes to the middle of the read logic that it
# feeds, with a spare tie of the other value beside it, so that a change of the via
# between them sets the bit.
set revision_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $REVISION_TIE_PATTERN [$inst getName]] || ![regexp {^TIE(HI|LO)} $master -> value]} {
    continue
  }
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> bit
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[iterm_center $iterm]]
    }
  }
  if {[llength $loads] == 0} {
    error "place: revision tie [$inst getName] drives nothing"
  }
  lassign [centroid $loads] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setDoNotTouch 1
  [$output getNet] setDoNotTouch 1
  set other [dict get {HI TIELOx1_ASAP7_75t_R LO TIEHIx1_ASAP7_75t_R} $value]
  set spare [new_inst $other spare_revision_$bit [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}] $y]
  spare_output_net $spare
  $spare setDoNotTouch 1
  incr revision_ties
}
if {$revision_ties != $SPARE_REVISION_BITS} {
  error "place: $revision_ties revision tie cells under $REVISION_TIE_PATTERN, $SPARE_REVISION_BITS expected"
}

# SPARE ISLANDS
# One over each lane's north edge, where its status pins leave, one at each bonding
# controller, and two over the register file and the status copies, split at their
# median x.
dict for {index inst} $lane_insts {
  set box [$inst getBBox]
  place_spare_island lane_$index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {[$box yMax] / double($dbu) + $LANE_HALO_Y + $SPARE_LANE_GAP}]
}
set register_points {}
set bond_points [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^([join $SPARE_REGS_MODULES |])\\." $name]} {
    lappend register_points [list $inst {*}[inst_center $inst]]
  } elseif {[regexp {^g_port\\?\[([0-9]+)\\?\]\.u_bond\.} $name -> port]} {
    dict lappend bond_points $port [list $inst {*}[inst_center $inst]]
  }
}
set register_points [lsort -real -index 1 $register_points]
set half [expr {[llength $register_points] / 2}]
place_spare_island regs_west {*}[centroid [lrange $register_points 0 [expr {$half - 1}]]]
place_spare_island regs_east {*}[centroid [lrange $register_points $half end]]
foreach port [lsort [dict keys $bond_points]] {
  place_spare_island bond_$port {*}[centroid [dict get $bond_points $port]]
}

estimate_parasitics -placement
buffer_ports -outputs -buffer_cell $PORT_BUFFER_CELL
repair_design_regular_vt
unset_dont_touch $loop_nets
detailed_placement
optimize_mirroring
check_placement -verbose
spare_report $::env(REPORTS_DIR)/3_place_spares.tsv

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
# the lanes of the same port, timed through the lanes' views.
bond_loop_report $lane_insts $::env(REPORTS_DIR)/3_place_bond.rpt

# CONGESTION
congestion_summary $::env(REPORTS_DIR)/3_place_congestion.rpt
close $metrics_file
