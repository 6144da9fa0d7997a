source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
source [file join [file dirname [info script]] flat_timing_paths.tcl]
set started [clock seconds]
set mode $::env(FLAT_MODE)
set report [open $::env(FLAT_REPORT) w]
set table [open $::env(FLAT_TABLE) w]
puts $report "Timing of $DESIGN_NAME alone, corner $LIB_CORNER, mode $mode"
record session $LIB_CORNER $mode

section inputs
foreach name {LANE_NETLIST LANE_SPEF LANE_SDC} {
  set path $::env($name)
  set time [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
  puts $report "$path $time UTC"
  record input $name $path $time
}

# LIBRARIES AND NETLIST
source $::env(FLOW_DIR)/common/read_libs.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
link_design $DESIGN_NAME

# PARASITICS AND CONSTRAINTS
read_spef $::env(LANE_SPEF)
annotation_section top
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

# CHECKS
# Every end, as the lane's sign-off counts it, and then the ends inside the lane alone
set role [dict get {SS slow FF fast} $LIB_CORNER]
set check [dict get {slow setup fast hold} $role]
set delay [dict get {setup max hold min} $check]
set internal_limit [dict get {slow 300 fast 100} $role]
set ends [end_paths $delay 1e9 {}]
if {[llength $ends] == 0} {
  error "no $check check in $DESIGN_NAME"
}
set failing 0
foreach end $ends {
  if {[lindex $end 1] < 0} {
    incr failing
  }
}
lassign [lindex $ends 0] name slack kind start_pin end_pin
set start [get_full_name $start_pin]
section "$check, every end"
puts $report "worst [ps $slack] ps, $failing failing, $start -> $name"
record alone_$check [ps $slack] $failing $start $name
with_report [list report_checks -path_delay $delay -from $start_pin -to $end_pin -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 2]

set macros [get_cells -filter "ref_name == [lindex $MACRO_MASTERS 0]" *]
set internal [internal_ends $delay [concat [all_registers] $macros] "" {} $internal_limit]
section "$check inside the lane, ends within $internal_limit ps"
puts $report "[dict size $internal] ends"
record internal_limit $check $internal_limit
dict for {name slack} $internal {
  record internal_$check $DESIGN_NAME $name [ps $slack]
}

section complete
puts $report "[expr {[clock seconds] - $started}] s"
record complete [expr {[clock seconds] - $started}]
close $table
close $report
