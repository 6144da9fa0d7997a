source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
set mode $::env(INPUT_MODE)
set delay [dict get {SS max FF min} $LIB_CORNER]

# LIBRARIES AND NETLIST
foreach lib [concat $LIB_FILES $MACRO_LIB_FILES [list $::env(LANE_LIB)]] {
  read_liberty $lib
}
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES [list $::env(LANE_LEF)]] {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design $DESIGN_NAME
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
# INPUT_REFERENCE=ideal reads the constraints as before the tree, so that every input
# delay starts at the ideal edge.
if {$::env(INPUT_REFERENCE) ne "ideal"} {
  set ::clock_tree_built 1
}
read_sdc sdc/rxfab/$mode.sdc
# A release made as a change reads the change's constraints after the mode's.
if {[info exists ::env(INPUT_SDC_EXTRA)] && $::env(INPUT_SDC_EXTRA) ne ""} {
  read_sdc $::env(INPUT_SDC_EXTRA)
}
set_propagated_clock [all_clocks]

# INPUTS ON RECOVERED CLOCKS
# Every input port with an input delay on a recovered clock: the PHY data and, in shift,
# the scan inputs of chains that start on a lane's rx segment. An input that no path
# leaves in this mode is written as such.
set table [open $::env(INPUT_TABLE) w]
puts $table "port\tclock\tslack_ps"
set ports 0
foreach port [get_ports -quiet {phy_rxdata_* phy_rxelecidle_* scan_in*}] {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set path [lindex $paths 0]
  set clock [get_property $path startpoint_clock]
  if {[catch {get_property $clock name} name] == 0} {
    set clock $name
  }
  if {![string match rx_clk_* $clock]} {
    continue
  }
  puts $table "[get_full_name $port]\t$clock\t[format %.3f [get_property $path slack]]"
  incr ports
}
close $table
puts "input timing: $mode $LIB_CORNER $delay, $ports inputs on recovered clocks"
if {$ports == 0} {
  error "input timing: no input on a recovered clock in $mode"
}
