source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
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
# Wire length only, to give the chains their order.
global_placement -skip_io -density $PLACE_DENSITY

# SCAN SEGMENTS
# Each domain gets segments in proportion to its flops, and each segment takes a strip
# of its domain's flops from west to east.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet] $SCAN_DOMAINS]
  if {$domain eq ""} {
    error "scan: [$inst getName] has no clock from $SCAN_DOMAINS"
  }
  lassign [inst_center $inst] x y
  dict lappend flops $domain [list $inst $x $y]
}
set total 0
dict for {domain items} $flops {
  incr total [llength $items]
}
set shares {}
set given 0
foreach domain $SCAN_DOMAINS {
  set count [expr {[dict exists $flops $domain] ? [llength [dict get $flops $domain]] : 0}]
  set share [expr {$count == 0 ? 0 : max(1, round(double($SCAN_SEGMENTS) * $count / $total))}]
  lappend shares $share
  incr given $share
}
# The largest domain absorbs the rounding.
set largest 0
for {set i 1} {$i < [llength $shares]} {incr i} {
  if {[lindex $shares $i] > [lindex $shares $largest]} {
    set largest $i
  }
}
lset shares $largest [expr {[lindex $shares $largest] + $SCAN_SEGMENTS - $given}]

set scan_lockups {}
set scan_file [open $::env(RESULTS_DIR)/rxlane_scan.tsv w]
puts $scan_file "segment\tdomain\tflops\tlast_edge"
set segment 0
foreach domain $SCAN_DOMAINS share $shares {
  if {$share == 0} {
    continue
  }
  set items [lsort -real -index 1 [dict get $flops $domain]]
  set count [llength $items]
  for {set k 0} {$k < $share} {incr k} {
    set first [expr {$k * $count / $share}]
    set last [expr {($k + 1) * $count / $share - 1}]
    set group [order_group [lrange $items $first $last] $domain $SCAN_DOMAINS]
    set elements [lmap item $group {list flop [lindex $item 0] QN $domain}]
    stitch_chain $segment $elements
    set last_edge [expr {[falls_on_clock [lindex $group end 0] $SCAN_DOMAINS] ? "fall" : "rise"}]
    puts $scan_file "$segment\t$domain\t[llength $group]\t$last_edge"
    puts "scan: segment $segment, $domain, [llength $group] flops"
    incr segment
  }
}
close $scan_file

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

# BONDING REGISTERS
# The flag registers, rd_en and the read pointer must stay within FLAG_BAND_DEPTH of the
# north edge. The macros' read pins pull the pointer south, so any register that the
# first placement put deeper than the band less its margin is moved straight north, to
# the first row over the macro row, and held there while the rest is placed.
set north_edge [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_floor 0.0
set nets {}
foreach port $FLAG_REGISTER_PORTS {
  lappend nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set band_floor [expr {max($band_floor, [[$inst getBBox] yMax] / double($dbu) + $MACRO_HALO_Y)}]
  foreach iterm [$inst getITerms] {
    if {[regexp {^(ren_in|raddr_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set band_floor [expr {ceil($band_floor / $ROW_HEIGHT) * $ROW_HEIGHT}]
set held {}
foreach net $nets {
  set register [source_register $net]
  if {$register eq ""} {
    error "place: no register behind [$net getName]"
  }
  if {[lsearch -exact $held $register] >= 0} {
    continue
  }
  lassign [inst_center $register] x y
  if {$north_edge - $y > $FLAG_BAND_DEPTH - $FLAG_BAND_MARGIN} {
    $register setLocation [expr {round(($x - [[$register getMaster] getWidth] / 2.0 / $dbu) / $SITE_WIDTH) * round($SITE_WIDTH * $dbu)}] \
      [expr {round($band_floor * $dbu)}]
  }
  $register setPlacementStatus FIRM
  lappend held $register
}
puts "place: [llength $held] bonding registers held within [expr {$FLAG_BAND_DEPTH - $FLAG_BAND_MARGIN}] um of the north edge"

# PINS AND PLACEMENT
source $::env(FLOW_DIR)/rxlane/pins.tcl
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
foreach register $held {
  $register setPlacementStatus PLACED
}

# SPARE ISLANDS
# The rx island sits at the middle of the aligner and gearbox. The core island lies midway
# between the macro row and the north edge, over the east end of the row, which the core
# logic leaves empty. In the middle of the band it pushed the bonding registers aside, and
# the core tree grew by a level (mean latency 236.5 against 209.1 ps after the tree).
set rx_points {}
set macro_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_points [list $inst {*}[inst_center $inst]]
  } elseif {[regexp "^([join $SPARE_RX_MODULES |])\\." [$inst getName]]} {
    lappend rx_points [list $inst {*}[inst_center $inst]]
  }
}
lassign [centroid $rx_points] rx_x rx_y
place_spare_island rx $rx_x $rx_y
set macro_east 0.0
foreach item $macro_points {
  set macro_east [expr {max($macro_east, [[[lindex $item 0] getBBox] xMax] / double($dbu))}]
}
place_spare_island core [expr {$macro_east - $SPARE_ISLAND_ROW_WIDTH / 2.0}] [expr {($band_floor + $north_edge) / 2.0}]

estimate_parasitics -placement
buffer_ports -buffer_cell $PORT_BUFFER_CELL
repair_design_regular_vt
detailed_placement
optimize_mirroring
check_placement -verbose
spare_report $::env(REPORTS_DIR)/3_place_spares.tsv

set depth 0.0
foreach register $held {
  lassign [inst_center $register] x y
  set depth [expr {max($depth, $north_edge - $y)}]
}
metric bond_register_depth_um [format %.1f $depth]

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

# BONDING LOOP, LANE LEGS
# Leg 1 runs from the flag registers' clock to the north pins (budget 120 ps) and leg 3
# from rd_slot and bond_hold to rd_en and the read pointer, setup included (220 ps).
bond_leg_report [get_ports $BOND_FLAG_PORTS] [get_ports $BOND_CONTROL_PORTS]
report_checks -to [get_ports $BOND_FLAG_PORTS] -path_delay max -group_path_count 2 \
  -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/3_place_bond.rpt
report_checks -from [get_ports $BOND_CONTROL_PORTS] -path_delay max -group_path_count 2 \
  -fields {fanout capacitance slew} >> $::env(REPORTS_DIR)/3_place_bond.rpt

# CONGESTION
congestion_summary $::env(REPORTS_DIR)/3_place_congestion.rpt
close $metrics_file
