source $::env(FLOW_DIR)/common/settings.tcl

# LIBRARIES
# TT is the corner of sign-off's power check. The register files have a typical view only.
foreach lib [concat [kit_lib_files $::env(POWER_CORNER)] $MACRO_LIB_FILES $::env(POWER_BLOCK_LIBS)] {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_LEVEL)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF

# PORTS
# Every port is driven and loaded as sign-off's port defaults give.
set_driving_cell -lib_cell $::env(POWER_PORT_DRIVER) [all_inputs]
set_load [expr {$::env(POWER_PORT_LOAD_FF) / 1000.0}] [all_outputs]

# ACTIVITY AND POWER
# One instance of the level at a time, with its clocks at the periods that the bench run
# drove. Every instance of a level has the same pins, so each read replaces all that the one
# before it set.
foreach {scope clocks} $::env(POWER_SCOPES) {
  puts "power_routed scope $scope"
  if {[llength [all_clocks]] > 0} {
    delete_clock [all_clocks]
  }
  foreach {port period} $clocks {
    create_clock -name $port -period $period [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation
  report_power -digits 6
  puts "power_routed done $scope"
}
