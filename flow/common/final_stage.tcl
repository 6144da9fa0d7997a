source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set metrics_file [open $::env(REPORTS_DIR)/6_final.tsv w]

# FILL
# The partial blockages of the macro pin channels have served placement. Left in, they
# keep the fill out of those rows but for one-site gaps between them, whose wells break
# the minimum width.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# SPARE TIES
spare_tie_net_check

# OUTPUTS
# A net that shares its name with an instance (the scan trees name both alike) can't be
# read back from Verilog, so such nets are renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
# The database and DEF are written ahead of extraction, which drops the router's patches.
set design [[ord::get_db_block] getName]
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_power.v

# EXTRACTED TIMING
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/final.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold.rpt
clock_report
clock_slacks

# TEST CONTROL TREES
# Per scan control port: buffers, levels, the largest fanout of a tree net and the worst
# slew at any load behind the tree.
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  set buffers 0
  set levels 0
  set fanout 0
  set slew 0.0
  set front [list $net]
  while {[llength $front] > 0} {
    incr levels
    set next {}
    foreach net $front {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach iterm $loads {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  metric scan_tree_buffers:$port $buffers
  metric scan_tree_levels:$port $levels
  metric scan_tree_max_fanout:$port $fanout
  metric scan_tree_max_slew_ps:$port [format %.1f $slew]
}

set dbu [[ord::get_db] getDbuPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match DECAP* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
metric cell_area_um2 [format %.1f $area]
