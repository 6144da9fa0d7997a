# PIN SIDES
set south {}
foreach pattern $SOUTH_PINS {
  foreach port [get_ports $pattern] {
    lappend south [get_full_name $port]
  }
}
# The bonding flags and commands sit at the middle of the north edge, so that the
# controller over a port's four lanes sees the same wire to each of them.
set bonding [concat $BOND_FLAG_PORTS $BOND_CONTROL_PORTS]
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $south $name] < 0 && [lsearch -exact $bonding $name] < 0} {
    lappend north $name
  }
}
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db] getDbuPerMicron])}]
set bond_x0 [format %.3f [expr {($die_width - $BOND_PIN_SPAN) / 2.0}]]
set bond_x1 [format %.3f [expr {($die_width + $BOND_PIN_SPAN) / 2.0}]]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $bonding -region top:$bond_x0-$bond_x1
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $PIN_LAYER_VERTICAL
