source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/eco_reports.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set metrics_file [open $::env(REPORTS_DIR)/5_eco.tsv w]
set block [ord::get_db_block]
set start [clock seconds]

# MODES AND CORNERS
# Each sign-off mode gets a scene at each corner; the func mode takes over the scenes of
# define_corners and drops the flow's SDC. Each mode's scenes read the routed parasitics
# ahead of its SDC, whose port delays count from the tree's mean clock arrival.
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
set sdc_dir [file dirname $::env(SDC_FILE)]
set eco_scenes [dict create]
foreach mode {func shift mbist} {
  set_mode $mode
  foreach corner $HOLD_CORNERS {
    set scene $corner
    if {$mode ne "func"} {
      set scene ${mode}_$corner
      set libs [concat [kit_lib_files $corner] $MACRO_LIB_FILES]
      lappend libs {*}[expr {$corner eq "FF" ? $::env(BLOCK_FAST_LIB_FILES) : $::env(BLOCK_LIB_FILES)}]
      define_scene $scene -mode $mode -liberty $libs
    }
    dict set eco_scenes $scene $mode:$corner
    # A single read for all scenes left the fast corner's hold off.
    read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_before.spef
  }
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
set before_slacks [scene_slacks before]
set before_limits [limit_violations before]

# REPAIR
# Only resizing and buffering: no cell moves, pin swaps, clones or removed buffers.
set mend 0
dict for {key checks} $before_slacks {
  foreach check {setup hold} {
    set slack [lindex [dict get $checks $check] 0]
    if {[string is double -strict $slack] && $slack < ($check eq "hold" ? $ECO_HOLD_MARGIN : $SETUP_MARGIN)} {
      set mend 1
    }
  }
}
dict for {limit count} $before_limits {
  if {$count > 0} {
    set mend 1
  }
}
set cells_before [cell_state $block]
set nets_before [net_state $block]
set delay_cells 0
set refused 0
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
set loop_nets {}
if {$mend} {
  global_route -start_incremental
  if {[info exists HOLD_CELLS]} {
    unset_dont_use $HOLD_CELLS
  }

  # Nets marked do-not-touch in the database (the top's PHY inputs) keep their drivers too,
  # because a resized driver would move their pins and wires.
  set held_drivers {}
  foreach net $held_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held_drivers [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  puts "eco: [llength $held_nets] nets marked do-not-touch, [llength $held_drivers] drivers kept"
  if {[llength $held_drivers] > 0} {
    set_dont_touch $held_drivers
  }

  # A top keeps its bonding loop from repair.
  if {[info exists LANE_MASTER]} {
    set loop_nets [bond_loop_nets [lane_instances]]
    puts "eco: [llength $loop_nets] bonding loop nets kept from repair"
    set_dont_touch $loop_nets
  }
  repair_design
  repair_timing -setup -setup_margin $SETUP_MARGIN -sequence size,buffer -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  # A level may give repair a margin of its own, under ECO_HOLD_MARGIN, and leave the ends
  # between the two to the delay cells below.
  set repair_hold_margin [expr {[info exists ECO_REPAIR_HOLD_MARGIN] ? $ECO_REPAIR_HOLD_MARGIN : $ECO_HOLD_MARGIN}]
  repair_timing -hold -hold_margin $repair_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

  # Hold repair can give up on a few endpoints (RSZ-0064). Each such load pin gets a delay
  # cell of its own where its setup slack leaves room for one.
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {pin slack} [hold_misses $ECO_HOLD_MARGIN] {
      set setup [pin_setup_slack $pin]
      if {[get_pins -quiet $pin] eq "" || $setup eq "" || $setup < $ECO_DELAY_ROOM} {
        continue
      }
      if {[catch {insert_buffer -buffer_cell $ECO_DELAY_CELL -load_pins [get_pins $pin] -buffer_name eco_hold \
                    -net_name eco_hold_net} message]} {
        puts "eco: no delay cell at $pin: $message"
        incr refused
        continue
      }
      incr added
    }
    incr delay_cells $added
    if {$added == 0} {
      break
    }
  }
  if {[llength $loop_nets] > 0} {
    unset_dont_touch $loop_nets
  }
  if {[llength $held_drivers] > 0} {
    unset_dont_touch $held_drivers
  }

  # PLACEMENT
  # Unchanged cells are locked, so that only new and resized cells are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [fence_phy_cells] cells on the PHY inputs fenced into the strip"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CHANGES
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_state $block] {
  if {![dict exists $touched $name] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins)} {
    dict set touched $name [$block findNet $name]
  }
}
metric cells_added $added
metric cells_resized $resized
metric delay_cells_added $delay_cells
metric delay_cells_refused $refused
metric unchanged_cells_moved $moved
metric nets_rerouted [dict size $touched]
set held_touched [llength [lmap net $held_nets {expr {[dict exists $touched [$net getName]] ? 1 : [continue]}}]]
set loop_touched [llength [lmap net $loop_nets {expr {[dict exists $touched [get_full_name $net]] ? 1 : [continue]}}]]
metric held_nets_rerouted $held_touched
metric loop_nets_rerouted $loop_touched

# INCREMENTAL ROUTE
# The touched nets lose their wires and get new guides; the detailed router keeps every
# other wire. A pin that the router finds without access (DRT-1231) can be on a net that
# was not touched: such nets lose their wires too, and the route runs again.
set markers 0
if {$mend} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s:'"]+/[^\s:'"]+} $message] {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $word]] {
        lappend blocked [$block findNet [get_full_name $net]]
      }
    }
    if {[llength $blocked] == 0} {
      error "eco: DRT-1231 names no pin of a net: $message"
    }
    puts "eco: [llength $blocked] nets without pin access rerouted"
    global_route -start_incremental
    foreach net $blocked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  set markers [finish_route]
}
metric router_markers $markers
write_db $::env(RESULTS_DIR)/5_eco.odb

# TIMING AFTER
if {$mend} {
  extract_parasitics -for_timing
  write_spef $::env(RESULTS_DIR)/5_eco_after.spef
  foreach scene [dict keys $eco_scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_after.spef
  }
}
set after_slacks [scene_slacks after]
set after_limits [limit_violations after]
report_checks -path_delay max -scenes [get_scenes] -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/5_eco_setup.rpt
report_checks -path_delay min -scenes [get_scenes] -group_path_count 3 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/5_eco_hold.rpt
metric eco_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
close $metrics_file

# REPORT
set report [open $::env(REPORTS_DIR)/5_eco.rpt w]
if {!$mend} {
  puts $report "Nothing to mend: setup met, hold at least $ECO_HOLD_MARGIN ps and no slew, capacitance or fanout\
    violation in any mode and corner. No cell was changed and no net rerouted."
} else {
  puts $report "Cells added: $added ($delay_cells delay cells after hold repair), cells resized: $resized,\
    unchanged cells moved: $moved."
  puts $report "Nets rerouted: [dict size $touched] ($held_touched marked do-not-touch,\
    $loop_touched on the bonding loop), router markers after the incremental route: $markers."
}
puts $report ""
puts $report [format "%-11s %-6s %8s %8s %8s %8s  %s" mode:corner check before failing after failing "worst endpoint after"]
set held_rows {}
dict for {key checks} $before_slacks {
  foreach check {setup hold} {
    lassign [dict get $checks $check] slack failing - held_slack held_failing
    lassign [dict get $after_slacks $key $check] after_slack after_failing endpoint after_held_slack after_held_failing
    puts $report [format "%-11s %-6s %8s %8s %8s %8s  %s" $key $check $slack $failing $after_slack $after_failing $endpoint]
    if {$held_slack ne "none"} {
      lappend held_rows [format "%-11s %-6s %8s %8s %8s %8s" $key $check $held_slack $held_failing \
        $after_held_slack $after_held_failing]
    }
  }
}
puts $report "Slacks in ps, from the router's extraction of the routed wires."
if {[llength $held_rows] > 0} {
  puts $report ""
  puts $report "Endpoints on nets marked do-not-touch, which repair leaves to sign-off:"
  puts $report [join $held_rows \n]
}
puts $report ""
dict for {limit count} $before_limits {
  puts $report "$limit violations: $count before, [dict get $after_limits $limit] after"
}
close $report
