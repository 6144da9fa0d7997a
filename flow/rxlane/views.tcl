source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/read_stage.tcl

# VIEWS FOR THE TOP
# From the routed lane with extracted wires.
# One session a corner, so that each view holds only its own corner's delays, with the
# SDC read without its driving cells, which the model would otherwise count into every
# arc. The abstract comes with the slow view.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
set role [dict get {SS slow TT typical FF fast} $LIB_CORNER]
set view $::env(RESULTS_DIR)/rxlane_$role.lib
write_timing_model -library_name rxlane_$role -cell_name rxlane $view

# CLOCK TREE PATHS
# The model's clock tree paths span every clock pin, so the register files' read clock
# (60 ps after the registers, behind its own buffer) sets the maximum, and the top's tree,
# which balances each lane pin on their midpoint, clocked the lanes' registers 30 to 40 ps
# ahead of its own. Each clock pin's tables are moved so that the sharpest slew gives the
# least and greatest latency of the lane's registers alone.
proc clock_tree_path_shift {text pin kind target} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end - 1}]]
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[-0-9.e\]+)"
  if {![regexp $pattern $body -> first]} {
    error "views: no ${kind}_clock_tree_path on $pin"
  }
  set offset [expr {$target - $first}]
  set shifted ""
  set position 0
  set group "timing_type : ${kind}_clock_tree_path;"
  while {[set found [string first $group $body $position]] >= 0} {
    set close [string first "\n      \x7d" $body $found]
    append shifted [string range $body $position [expr {$found - 1}]]
    set arc [string range $body $found $close]
    set lists {}
    foreach {whole list} [regexp -all -indices -inline {values\("([^"]*)"\)} $arc] {
      set lists [linsert $lists 0 $list]
    }
    foreach list $lists {
      set numbers [lmap value [split [string range $arc {*}$list] ,] {format %.2f [expr {$value + $offset}]}]
      set arc [string replace $arc {*}$list [join $numbers ,]]
    }
    append shifted $arc
    set position [expr {$close + 1}]
  }
  append shifted [string range $body $position end]
  puts "views: $pin ${kind}_clock_tree_path moved by [format %.1f $offset] ps to [format %.1f $target] ps"
  string replace $text $start [expr {$end - 1}] $shifted
}

set file [open $view]
set text [read $file]
close $file
foreach {pin clock} {core_clk core_clk rx_clk rx_clk} {
  set latencies [lmap item [clock_latencies $clock] {lindex $item 1}]
  set text [clock_tree_path_shift $text $pin min [tcl::mathfunc::min {*}$latencies]]
  set text [clock_tree_path_shift $text $pin max [tcl::mathfunc::max {*}$latencies]]
}
set file [open $view w]
puts -nonewline $file $text
close $file
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rxlane.lef
}
