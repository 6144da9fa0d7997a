source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
set_thread_count $::env(NUM_CORES)

source $::env(FLOW_DIR)/common/read_netlist.tcl
source $::env(FLOW_DIR)/common/timing_setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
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

# Scan enable and scan mode trees, and one output buffer per segment
set tree_buffers [expr {2 * int(ceil(double($flop_count) / $SCAN_TREE_FANOUT))}]
set scan_growth [expr {$scan_growth + $tree_buffers * [master_area [$db findMaster $SCAN_BUFFER_CELL]] \
  + $SCAN_SEGMENTS * [master_area [$db findMaster $SCAN_OUTPUT_BUFFER_CELL]]}]

set spare_area [spare_area $SPARE_ISLANDS]

# DIE FROM THE UTILIZATION
# (W - 2m)(aW - 2m) = A, solved for the die width W
set core_need [expr {($cell_area + $scan_growth + $spare_area + $macro_area) / $CORE_UTILIZATION}]
set m $CORE_MARGIN
set a $DIE_ASPECT
set width [expr {(2.0 * $m * (1.0 + $a) + sqrt(pow(2.0 * $m * (1.0 + $a), 2) - 4.0 * $a * (4.0 * $m * $m - $core_need))) / (2.0 * $a)}]
set width [expr {min(ceil($width / $DIE_STEP) * $DIE_STEP, $DIE_WIDTH_MAX)}]
set height [expr {$width * $DIE_ASPECT}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $TRACKS_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), spares %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $flop_count $spare_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" $width $height \
  $core_area_um2 [expr {100.0 * ($cell_area + $scan_growth + $spare_area + $macro_area) / $core_area_um2}]]

# MACRO ROW
# The row's south edge lies on the line of the northern third, so the core side gets
# all of the band above it. Every macro turns its read data north (MX or R180). Where
# the core is wide enough each macro faces west onto a channel of its own; where it
# isn't, two macros face each other across one channel. Every channel gets the least
# width first, and the rest of the free width goes by the pin edges that each faces.
# The outer macros sit flush with the core edges.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_count [llength $macros]
set macro_w [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_h [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set free [expr {$core_x1 - $core_x0 - $macro_count * $macro_w}]
set macro_y [expr {ceil($height * $MACRO_ROW_FRACTION / $ROW_HEIGHT) * $ROW_HEIGHT}]

set layout {}
if {$free / $macro_count >= $MACRO_CHANNEL_MIN} {
  foreach inst $macros {
    lappend layout [list channel 1] [list $inst $MACRO_ORIENT]
  }
} else {
  for {set i 0} {$i < $macro_count} {incr i 2} {
    if {$i + 1 < $macro_count} {
      lappend layout [list [lindex $macros $i] $MACRO_ORIENT_FACING_EAST] [list channel 2] \
        [list [lindex $macros [expr {$i + 1}]] $MACRO_ORIENT]
    } else {
      lappend layout [list channel 1] [list [lindex $macros $i] $MACRO_ORIENT]
    }
  }
}
set shares 0
set channel_count 0
set channels {}
foreach item $layout {
  if {[lindex $item 0] eq "channel"} {
    incr shares [lindex $item 1]
    incr channel_count
  }
}
set spare [expr {$free - $channel_count * $MACRO_CHANNEL_MIN}]
if {$spare < 0} {
  error "floorplan: [format %.2f $free] um of core width beside the macros, short of $channel_count channels of $MACRO_CHANNEL_MIN um"
}
set x $core_x0
foreach item $layout {
  if {[lindex $item 0] eq "channel"} {
    set width_um [expr {$MACRO_CHANNEL_MIN + $spare * [lindex $item 1] / $shares}]
    lappend channels [format %.2f $width_um]
    set x [expr {$x + $width_um}]
    continue
  }
  lassign $item inst orient
  set location [expr {round($x / $SITE_WIDTH) * $SITE_WIDTH}]
  place_macro -macro_name [$inst getName] -location [list $location $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: macro %s at %.3f %.3f %s" [$inst getName] $location $macro_y $orient]
  set x [expr {$x + $macro_w}]
}
puts "floorplan: macro channels $channels um"

# PIN CHANNELS
# Each macro takes 154 pins on M4 along its pin edge, so the cells next to that edge
# are thinned out to leave the router room to reach them. The strip stops short of the
# row ends, where the end caps go.
set endcap_width [expr {[[[ord::get_db] findMaster $TAP_CELL_NAME] getWidth] / double($dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu) - $MACRO_HALO_Y}]
  set y1 [expr {[$box yMax] / double($dbu) + $MACRO_HALO_Y}]
  if {[$inst getOrient] eq $MACRO_ORIENT_FACING_EAST} {
    set x0 [expr {[$box xMax] / double($dbu) + $MACRO_HALO_X + 2 * $endcap_width}]
    set x1 [expr {$x0 + $PIN_CHANNEL_DEPTH}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu) - $MACRO_HALO_X - 2 * $endcap_width}]
    set x0 [expr {$x1 - $PIN_CHANNEL_DEPTH}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $PIN_CHANNEL_DENSITY
}

# TAPS AND MACRO HALOS
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

source $::env(FLOW_DIR)/rxlane/pins.tcl

# SCAN FLOPS
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
