source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
set_thread_count $::env(NUM_CORES)

source $::env(FLOW_DIR)/common/read_netlist.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]

# LANES BY THEIR PHY PORTS
# Lane i is the instance whose recovered clock pin hangs on the port rx_clk_i.
set lane_insts [dict create]
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $LANE_MASTER} {
    set net [[$inst findITerm $LANE_CLOCK_PORT] getNet]
    set index ""
    foreach bterm [$net getBTerms] {
      regexp {_(\d+)$} [$bterm getName] -> index
    }
    if {$index eq ""} {
      error "floorplan: [$inst getName] has no PHY clock port"
    }
    dict set lane_insts $index $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flop_count
    set twin_area [master_area [$db findMaster [lindex $twin 0]]]
    if {[lindex $twin 1]} {
      set twin_area [expr {$twin_area + [master_area [$db findMaster $SCAN_INVERTER_CELL]]}]
    }
    set scan_growth [expr {$scan_growth + $twin_area - [master_area $master]}]
  }
}
set lane_count [dict size $lane_insts]
set port_count [expr {$lane_count / $LANES_PER_PORT}]
set lane_master [$db findMaster $LANE_MASTER]
set lane_w [expr {[$lane_master getWidth] / double($dbu)}]
set lane_h [expr {[$lane_master getHeight] / double($dbu)}]

# Lockup latches, chain output buffers and the two test-control trees
set tree_buffers [expr {2 * int(ceil(double($flop_count) / $SCAN_TREE_FANOUT)) + 2 * $lane_count}]
set scan_growth [expr {$scan_growth + $tree_buffers * [master_area [$db findMaster $SCAN_BUFFER_CELL]] \
  + $SCAN_CHAINS * ([master_area [$db findMaster $SCAN_OUTPUT_BUFFER_CELL]] \
  + $lane_count / $port_count * [master_area [$db findMaster $LOCKUP_CELL]])}]

# DIE FROM THE LANE OUTLINE
# Channels snap down to the lane grid, so that none grows past its width and every lane
# pin stays on a track.
set lane_channel [expr {floor($LANE_CHANNEL / $LANE_GRID + 1e-6) * $LANE_GRID}]
set port_channel [expr {floor($PORT_CHANNEL / $LANE_GRID + 1e-6) * $LANE_GRID}]
# Width: the lane row with its channels and side strips. Height: the PHY strip, the
# lanes and a band that holds the top's own cells at the band utilization.
set row_width [expr {$lane_count * $lane_w + $port_count * ($LANES_PER_PORT - 1) * $lane_channel \
  + ($port_count - 1) * $port_channel}]
set width [expr {ceil((2 * $SIDE_STRIP + $row_width) / $DIE_STEP) * $DIE_STEP}]
set spare_area [expr {[spare_area $SPARE_ISLANDS] + $SPARE_REVISION_BITS * [master_area [$db findMaster $SPARE_TIE_CELL]]}]
set band [expr {max($BAND_MIN, ($cell_area + $scan_growth + $spare_area) / $BAND_UTILIZATION / ($width - 2 * $CORE_MARGIN))}]
set height [expr {ceil(($PHY_STRIP + $lane_h + $band + $CORE_MARGIN) / $DIE_STEP) * $DIE_STEP}]
set m $CORE_MARGIN
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $TRACKS_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set core [$block getCoreArea]
puts [format "floorplan: own cells %.1f um2, scan growth %.1f um2 (%d flops), spares %.1f um2, %d lanes of %.2f x %.2f um" \
  $cell_area $scan_growth $flop_count $spare_area $lane_count $lane_w $lane_h]
puts [format "floorplan: die %.2f x %.2f um, band %.2f um" $width $height $band]

# LANE ROW
# Port 0 (lanes 0 to 3) to the west, port 1 to the east, on the PHY strip.
set side [expr {floor(($width - $row_width) / 2.0 / $LANE_GRID) * $LANE_GRID}]
set lane_x {}
for {set i 0} {$i < $lane_count} {incr i} {
  set port [expr {$i / $LANES_PER_PORT}]
  set x [expr {$side + $i * $lane_w + ($i - $port) * $lane_channel + $port * $port_channel}]
  set x [expr {round($x / $LANE_GRID) * $LANE_GRID}]
  set inst [dict get $lane_insts $i]
  place_macro -macro_name [$inst getName] -location [list $x $PHY_STRIP] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend lane_x $x
  puts [format "floorplan: lane %d %s at %.3f %.3f" $i [$inst getName] $x $PHY_STRIP]
}

# TAPS AND LANE HALOS
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $LANE_HALO_X -halo_width_y $LANE_HALO_Y

source $::env(FLOW_DIR)/rxfab/pins.tcl

# PHY INPUT BUFFERS
# Each PHY data, idle and reset input gets a buffer, which placement puts in the strip
# between its pin and its lane.
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy_rxdata|phy_rxelecidle|rx_rst_n)_} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $PHY_BUFFER_CELL] "phy_input_buffer_$buffered"]
  set load_net [odb::dbNet_create $block "phy_input_buffer_${buffered}_out"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  incr buffered
}
puts "floorplan: $buffered PHY input buffers"

# PHY STRIP
# A fence under the lanes keeps the strip for the PHY input buffers, and the top's
# other cells in the band.
set strip [odb::dbRegion_create $block phy_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] \
  [expr {round(($PHY_STRIP - $LANE_HALO_Y) * $dbu)}]
set strip_group [odb::dbGroup_create $strip phy_strip]
foreach inst [$block getInsts] {
  if {[string match phy_input_buffer_* [$inst getName]]} {
    $strip_group addInst $inst
  }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
