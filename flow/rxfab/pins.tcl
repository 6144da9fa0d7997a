# PIN SIDES
# PHY pins under their lane, adapter pins over their port's lanes, and the APB, core
# and test pins at the centre of the north edge.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set centre_x0 [expr {$die_width / 2.0 - $CENTRE_PIN_SPAN / 2.0}]
set centre_x1 [expr {$die_width / 2.0 + $CENTRE_PIN_SPAN / 2.0}]

set lane_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $LANE_MASTER} {
    continue
  }
  foreach bterm [[[$inst findITerm $LANE_CLOCK_PORT] getNet] getBTerms] {
    regexp {_(\d+)$} [$bterm getName] -> index
  }
  set box [$inst getBBox]
  dict set lane_boxes $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

dict for {index span} $lane_boxes {
  lassign $span x0 x1
  set names [port_names [list rx_clk_$index rx_rst_n_$index phy_rxdata_${index}* phy_rxelecidle_$index]]
  set_io_pin_constraint -pin_names $names -region bottom:[format %.2f $x0]-[format %.2f $x1]
}

set lanes_per_port $LANES_PER_PORT
for {set p 0} {$p < [dict size $lane_boxes] / $lanes_per_port} {incr p} {
  set x0 [lindex [dict get $lane_boxes [expr {$p * $lanes_per_port}]] 0]
  set x1 [lindex [dict get $lane_boxes [expr {($p + 1) * $lanes_per_port - 1}]] 1]
  # The centre span belongs to the APB, core and test pins.
  if {$x1 > $centre_x0 && $x0 < $centre_x0} {
    set x1 $centre_x0
  }
  if {$x0 < $centre_x1 && $x1 > $centre_x1} {
    set x0 $centre_x1
  }
  set_io_pin_constraint -pin_names [port_names ad${p}_*] \
    -region top:[format %.2f $x0]-[format %.2f $x1]
}

set centre {}
foreach pattern $CENTRE_PINS {
  lappend centre {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $centre -region top:[format %.2f $centre_x0]-[format %.2f $centre_x1]
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $PIN_LAYER_VERTICAL
