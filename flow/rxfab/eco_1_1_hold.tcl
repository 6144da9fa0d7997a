source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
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
set metrics_file [open $::env(REPORTS_DIR)/5_hold.tsv w]
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# HOLD OF THE NEW PATHS
# The ECO stage leaves every endpoint at 3 ps of hold or more, which sign-off's extraction
# can read up to a picosecond lower. Endpoints of the new logic are held to release 1.0's
# worst hold of 10 ps plus those 3 ps, so that the ECO keeps 1.0's hold figure. An endpoint
# under that first gets larger delay cells on its own hold chain, and a new delay cell only
# where it has none.
set HOLD_TARGET 13.0            ;# ps, at the router's extraction
set DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set SETUP_ROOM 60.0             ;# ps of setup slack that a larger delay may take

# MODES AND CORNERS
# As in the ECO stage: each sign-off mode at each corner, on the routed parasitics.
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/5_hold_before.spef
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
    read_spef -corner $scene $::env(RESULTS_DIR)/5_hold_before.spef
  }
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# Worst hold slack at a pin over every scene, or "" where no path ends there
proc pin_hold_slack {pin} {
  global eco_scenes
  set worst ""
  foreach scene [dict keys $eco_scenes] {
    foreach path [find_timing_paths -scenes [get_scenes $scene] -to [get_pins $pin] -path_delay min \
                    -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Delay cells that feed a pin one after another, nearest first, each with one load
proc delay_chain {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $driver] == 2 || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^HB[1-4]xp67} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set file [open $::env(RESULTS_DIR)/eco_1_1_endpoints.txt]
set endpoints [split [string trim [read $file]] \n]
close $file
foreach pin $endpoints {
  if {[get_pins -quiet $pin] eq ""} {
    error "eco hold: no pin $pin"
  }
}
set cells_before [cell_state $block]
set nets_before [net_state $block]
set worst_before ""
set resized 0
set added 0
set refused 0
global_route -start_incremental
foreach pin $endpoints {
  set slack [pin_hold_slack $pin]
  if {$slack eq ""} {
    continue
  }
  if {$worst_before eq "" || $slack < $worst_before} {
    set worst_before $slack
  }
  for {set round 0} {$round < 6 && $slack < $HOLD_TARGET} {incr round} {
    set setup [pin_setup_slack $pin]
    if {$setup eq "" || $setup < $SETUP_ROOM} {
      puts "eco hold: $pin at [format %.1f $slack] ps of hold has [format %.1f $setup] ps of setup, left"
      incr refused
      break
    }
    set grown 0
    foreach inst [delay_chain $pin] {
      set index [lsearch $DELAY_CELLS [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $DELAY_CELLS] - 1} {
        $inst swapMaster [$db findMaster [lindex $DELAY_CELLS [expr {$index + 1}]]]
        incr resized
        set grown 1
        break
      }
    }
    if {!$grown} {
      insert_buffer -buffer_cell [lindex $DELAY_CELLS 0] -load_pins [get_pins $pin] -buffer_name eco_1_1_hold \
        -net_name eco_1_1_hold_net
      incr added
    }
    set slack [pin_hold_slack $pin]
  }
  puts "eco hold: $pin [format %.1f $slack] ps"
}
metric new_path_hold_ps:before [format %.1f $worst_before]
metric delay_cells_grown $resized
metric delay_cells_added $added
metric endpoints_left $refused

# PLACEMENT
# Every cell but the grown and added delay cells is locked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ni $changed && [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco hold: $moved unchanged cells moved"
}

# INCREMENTAL ROUTE
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
metric nets_rerouted [dict size $touched]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set markers 0
if {[dict size $touched] > 0} {
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $::env(REPORTS_DIR)/5_hold_drc.rpt -verbose 1
  set markers [finish_route]
}
metric router_markers $markers
write_db $::env(RESULTS_DIR)/5_hold.odb

# TIMING AFTER
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/5_hold_after.spef
foreach scene [dict keys $eco_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_hold_after.spef
}
set worst_after ""
foreach pin $endpoints {
  set slack [pin_hold_slack $pin]
  if {$slack ne "" && ($worst_after eq "" || $slack < $worst_after)} {
    set worst_after $slack
  }
}
metric new_path_hold_ps:after [format %.1f $worst_after]
scene_slacks after
metric hold_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
close $metrics_file
