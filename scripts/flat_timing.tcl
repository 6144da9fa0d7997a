source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source [file join [file dirname [info script]] flat_timing_paths.tcl]
source [file join [file dirname [info script]] flat_timing_lane.tcl]
set started [clock seconds]
set mode $::env(FLAT_MODE)
set report [open $::env(FLAT_REPORT) w]
set table [open $::env(FLAT_TABLE) w]
puts $report "Flat timing of $DESIGN_NAME with its lanes, corner $LIB_CORNER, mode $mode"
record session $LIB_CORNER $mode

section inputs
foreach name {TOP_NETLIST TOP_SPEF TOP_DEF LANE_NETLIST LANE_SPEF LANE_DEF FLAT_SDC} {
  set path $::env($name)
  set time [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
  puts $report "$path $time UTC"
  record input $name $path $time
}

# LIBRARIES AND NETLISTS
source $::env(FLOW_DIR)/common/read_libs.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $DESIGN_NAME -hier

# LANES AND THEIR PINS
# The linker only warns about a connection that names no port of the lane, so every lane pin
# must be seen connected in the top. The SDC sets globals of its own (lanes among them), so
# the names here must differ from its names.
set lane_names {}
for {set index 0} {$index < 2 * $LANES_PER_PORT} {incr index} {
  set lane u_lane_$index
  if {[llength [get_cells -quiet $lane]] == 0} {
    error "no lane instance $lane in $DESIGN_NAME"
  }
  lappend lane_names $lane
  foreach pin [get_pins $lane/*] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      error "lane pin [get_full_name $pin] connects to nothing in $DESIGN_NAME"
    }
  }
  foreach name [concat $BOND_FLAG_PINS $BOND_CONTROL_PINS] {
    if {[llength [get_pins -quiet $lane/$name]] == 0} {
      error "no bonding pin $lane/$name"
    }
  }
}

# The netlist and the DEF of each level must come from the same layout run. The pattern *
# reaches the cells inside the lanes too.
set top_cells 0
foreach cell [get_cells *] {
  if {[owner [get_full_name $cell]] eq "top"} {
    incr top_cells
  }
}
set top_components [def_components $::env(TOP_DEF)]
if {$top_cells != $top_components} {
  error "$::env(TOP_NETLIST) has $top_cells cells and $::env(TOP_DEF) $top_components components"
}
set lane_components [def_components $::env(LANE_DEF)]
foreach lane $lane_names {
  set lane_cells [llength [get_cells $lane/*]]
  if {$lane_cells != $lane_components} {
    error "$lane has $lane_cells cells and $::env(LANE_DEF) $lane_components components"
  }
}
record cells top $top_cells lane $lane_components

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach lane $::lane_names {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
read_parasitics
annotation_section [concat top $lane_names]

# CONSTRAINTS
# The SDC sets the 5% derates on cells and nets. The lanes' own exceptions and the register
# file's derate of 10% for its typical-only view come from the lane constraints.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set memory_test [sdc_setting $::env(LANE_SDC) memory_test]
foreach lane $lane_names {
  lane_constraints $lane rx_clk_[string range $lane 7 end] $memory_test
}
set macro_cells [get_lib_cells [lmap master $MACRO_MASTERS { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# The SDC's set_load is timed wrongly until the parasitics are read again.
read_parasitics

# CHECKS
set role [dict get {SS slow TT typical FF fast} $LIB_CORNER]
set boundary [get_pins [lmap lane $lane_names { string cat $lane /* }]]
set clocks [concat core_clk pclk [lmap lane $lane_names { string cat rx_clk_ [string range $lane 7 end] }]]
set macros [get_cells -hierarchical -filter "ref_name == [lindex $MACRO_MASTERS 0]"]
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins [concat {*}[lmap macro $macros { lmap pin $MACRO_CLOCK_PINS { string cat [get_full_name $macro] / $pin } }]]]]

set internal_limit [dict get {slow 300 fast 100 typical 0} $role]
if {$role eq "slow"} {
  check_section setup max $boundary
  if {$mode eq "func"} {
    loop_section max $lane_names
  }
}
if {$role eq "fast"} {
  check_section hold min $boundary
  if {$mode eq "func"} {
    loop_section min $lane_names
  }
}

# Lane ends near their limit on paths from the lane's own registers, for the comparison with
# the lane timed alone
if {$internal_limit > 0} {
  set check [dict get {slow setup fast hold} $role]
  set starts [dict create]
  foreach cell [concat [all_registers] $macros] {
    dict lappend starts [owner [get_full_name $cell]] $cell
  }
  record internal_limit $check $internal_limit
  foreach lane $lane_names {
    set ends [internal_ends [dict get {setup max hold min} $check] [dict get $starts $lane] $lane \
      [get_pins $lane/*] $internal_limit]
    dict for {name slack} $ends {
      record internal_$check $lane $name [ps $slack]
    }
  }
}
if {$mode eq "func" && $role in {slow typical}} {
  set offsets [clock_section $clock_pins $clocks $lane_names]

  # Offset table for the lane balance stage
  if {[info exists ::env(FLAT_OFFSETS)]} {
    set file [open $::env(FLAT_OFFSETS) w]
    puts $file "lane\tpins\tmean_ps\ttop_mean_ps\toffset_ps"
    dict for {lane figures} $offsets {
      puts $file [join [concat $lane [lindex $figures 0] [lmap value [lrange $figures 1 end] { ps $value }]] \t]
    }
    close $file
  }
} elseif {[info exists ::env(FLAT_OFFSETS)]} {
  error "lane offsets need the func mode at SS or TT, not $mode at $LIB_CORNER"
}

section complete
puts $report "[expr {[clock seconds] - $started}] s"
record complete [expr {[clock seconds] - $started}]
close $table
close $report
