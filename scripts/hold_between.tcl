source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
set_thread_count $::env(NUM_CORES)
foreach name {HOLD_DB BLOCK_LIB_FILES BLOCK_FAST_LIB_FILES SDC_FILE} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "hold cells: $name names $file, which cannot be read"
    }
  }
}
set ::env(STAGE_INPUT) $::env(HOLD_DB)
source $::env(FLOW_DIR)/common/read_stage.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# HOLD CELLS
# A delay cell under another name is a port or repair buffer that repair sized down to a
# delay cell, or a spare. Those are listed by their name's family, since they cost area
# too; a delay cell of any other name means that some step made hold cells that this
# count would miss.
set hold_cells {}
set resized [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp $HOLD_CELL_NAMES $name]} {
    if {![regexp {^(BUF|HB)} $master]} {
      error "hold cells: $name is a $master, not a buffer or delay cell"
    }
    lappend hold_cells $inst
  } elseif {[string match HB* $master]} {
    if {[regexp $HOLD_OTHER_DELAY_NAMES $name -> family]} {
      dict lappend resized $family $inst
    } else {
      lappend strays "$name ($master)"
    }
  }
}
if {[llength $strays] > 0} {
  error "hold cells: [llength $strays] delay cells outside the hold cell names: $strays"
}
if {[llength $hold_cells] == 0} {
  error "hold cells: none in $::env(HOLD_DB)"
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl

# PARASITICS
# A routed top's SPEF, or else the router's own extraction, or its estimate from global
# routing or placement for a database of an earlier stage.
set parasitics $::env(HOLD_SPEF)
if {$parasitics eq "extract"} {
  set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
  extract_parasitics -for_timing
  set parasitics [file rootname $::env(HOLD_REPORT)].spef
  write_spef $parasitics
} elseif {$parasitics ni {placement global_routing} && ![file readable $parasitics]} {
  error "hold cells: HOLD_SPEF names $parasitics, which cannot be read"
}

# MODES AND CORNERS
# Each sign-off mode gets a scene at each corner, so that a cell that repair put on a scan
# link or a memory-test path finds its path too.
set sdc_dir [file dirname $::env(SDC_FILE)]
set scenes {}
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
    lappend scenes $scene
    if {$parasitics ni {placement global_routing}} {
      read_spef -corner $scene $parasitics
    }
  }
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Worst hold path through a pin over every scene: {slack scene startpoint clock endpoint}
proc worst_hold_through {pin} {
  set worst ""
  foreach scene $::scenes {
    foreach path [find_timing_paths -scenes [get_scenes $scene] -through $pin -path_delay min -group_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set clock [get_property $path startpoint_clock]
        set worst [list $slack $scene [get_property $path startpoint] \
          [expr {$clock eq "" ? "" : [get_name $clock]}] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $worst
}

proc register_stem {name} {
  regsub -all {\\} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

# Startpoint class of a path's start: a port by its group, a lane pin, or a register by
# its clock, with the reset synchronisers and the scan lockup latches on their own.
proc start_class {start clock} {
  global HOLD_START_PORTS HOLD_RESET_REGISTERS
  if {[$start is_top_level_port]} {
    set name [get_full_name $start]
    foreach {class patterns} $HOLD_START_PORTS {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return [list $class $name]
        }
      }
    }
    return [list others $name]
  }
  set inst [$start instance]
  set name [get_full_name $inst]
  set odb_inst [$::block findInst [string map {\\ {}} $name]]
  if {$odb_inst eq "NULL"} {
    error "hold cells: startpoint [get_full_name $start] has no instance in the database"
  }
  set master [$odb_inst getMaster]
  if {[$master isBlock]} {
    return [list lane_outputs [[$odb_inst getMaster] getName]/[get_name [$start port]]]
  }
  if {![is_register_master $master]} {
    error "hold cells: startpoint [get_full_name $start] is neither a port, a lane pin nor a register"
  }
  set stem [register_stem [$odb_inst getName]]
  foreach pattern $HOLD_RESET_REGISTERS {
    if {[string match $pattern [$odb_inst getName]]} {
      return [list resets $stem]
    }
  }
  if {[string match scan_lockup_* [$odb_inst getName]]} {
    return [list scan_inputs scan_lockup]
  }
  switch -glob -- $clock {
    pclk {
      set source [expr {[regexp {^([^.]+)\.} $stem -> module] ? $module : "rxfab"}]
      return [list "pclk:$source" $stem]
    }
    core_clk {
      return [list core_registers $stem]
    }
    "" {
      error "hold cells: startpoint [get_full_name $start] has no clock"
    }
  }
  return [list others $stem]
}

# Sink class as the final stage's report counts it, the recovered clocks taken together
proc sink_class {inst} {
  set classes [hold_sink_classes [[$inst findITerm Y] getNet] $::SCAN_DOMAINS]
  set rx [lsearch -all -inline -glob $classes rx_clk*]
  set classes [lsearch -all -inline -not -glob $classes rx_clk*]
  if {[llength $rx] > 0} {
    lappend classes rx_clk
  }
  expr {[llength $classes] == 0 ? "none" : [join $classes +]}
}

# Where a hold cell's data comes from through buffers, inverters and delay cells alone:
# "block" for a lane pin, "port" for an input port, "register" for anything else.
proc hold_source_class {inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} {
      return none
    }
    if {[lindex $driver 0] eq "port"} {
      return port
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return block
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return register
    }
  }
  return register
}

# CLASSES
set report [open $::env(HOLD_REPORT) w]
puts $report [join {cell master area_um2 start_class startpoint start_register sink_class endpoint scene slack_ps} "\t"]
set unclassified {}
set rows {}
set row_insts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hold_cells] {
  set name [$inst getName]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set path [worst_hold_through [get_pins [$inst getName]/[[$input getMTerm] getName]]]
  if {$path eq ""} {
    lappend unclassified $name
    continue
  }
  lassign $path slack scene start clock endpoint
  lassign [start_class $start $clock] class register
  set sink [sink_class $inst]
  set area [cell_area $inst]
  lappend rows [list $class $sink $area $register [hold_source_class $inst]]
  lappend row_insts $inst
  puts $report [join [list $name [[$inst getMaster] getName] [format %.4f $area] $class [get_full_name $start] \
    $register $sink $endpoint $scene [format %.2f $slack]] "\t"]
}
close $report
if {[llength $unclassified] > 0} {
  error "hold cells: [llength $unclassified] cells with no timed hold path through them in any mode: $unclassified"
}

# TABLES
set start_order {apb_inputs phy_inputs resets scan_inputs pclk:* core_registers lane_outputs others}
proc class_rank {class} {
  set rank 0
  foreach pattern $::start_order {
    if {[string match $pattern $class]} {
      return $rank
    }
    incr rank
  }
  error "hold cells: no place for class $class"
}

set total_area [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
puts [format "hold cells: %d in %s, %.2f um2" [llength $rows] $::env(HOLD_DB) $total_area]
foreach family [lsort [dict keys $resized]] {
  set insts [dict get $resized $family]
  puts [format "hold cells: other delay cells %-18s %6d %9.2f um2" $family [llength $insts] \
    [tcl::mathop::+ {*}[lmap inst $insts {cell_area $inst}]]]
}

set sinks [lsort -unique [lmap row $rows {lindex $row 1}]]
set starts [lsort -unique [lmap row $rows {lindex $row 0}]]
set starts [lsort -command {apply {{a b} {
  set order [expr {[class_rank $a] - [class_rank $b]}]
  expr {$order != 0 ? $order : [string compare $a $b]}
}}} $starts]
set header [format "%-28s %6s %9s" startpoint cells um2]
foreach sink $sinks {
  append header [format " %11s" $sink]
}
puts "hold cells: by startpoint and sink"
puts "hold cells: $header"
foreach start [concat $starts total] {
  set count 0
  set area 0.0
  set line ""
  foreach sink $sinks {
    set n 0
    foreach row $rows {
      if {($start eq "total" || [lindex $row 0] eq $start) && [lindex $row 1] eq $sink} {
        incr n
      }
    }
    append line [format " %11d" $n]
  }
  foreach row $rows {
    if {$start eq "total" || [lindex $row 0] eq $start} {
      incr count
      set area [expr {$area + [lindex $row 2]}]
    }
  }
  puts "hold cells: [format "%-28s %6d %9.2f" $start $count $area]$line"
}

# PHY input cells outside the PHY strip's fence
set phy_cells 0
set phy_outside 0
foreach row $rows inst $row_insts {
  if {[lindex $row 0] eq "phy_inputs"} {
    incr phy_cells
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne "phy_strip"} {
      incr phy_outside
    }
  }
}
puts "hold cells: phy_inputs $phy_cells, outside the PHY strip $phy_outside"

puts "hold cells: register startpoints"
set registers [dict create]
foreach row $rows {
  if {[string match pclk:* [lindex $row 0]] || [lindex $row 0] in {core_registers resets}} {
    dict incr registers "[lindex $row 0] [lindex $row 3]"
  }
}
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $registers] {
  puts "hold cells: [format "%6d" $count]  $key"
}

# HOLD CELLS BETWEEN THE LEVELS
# A hold cell counts as top to lane when a lane pin is among its sinks and its data comes
# from the top's logic, as port to lane when it comes from an input port, and as lane to
# top when its data leaves a lane pin and reaches no other lane.
set counts [dict create top_to_lane 0 lane_to_top 0 port_to_lane 0 elsewhere 0]
foreach row $rows {
  lassign $row class sink area register source
  if {"block" in [split $sink +]} {
    dict incr counts [expr {$source eq "port" ? "port_to_lane" : "top_to_lane"}]
  } elseif {$source eq "block"} {
    dict incr counts lane_to_top
  } else {
    dict incr counts elsewhere
  }
}
dict for {key count} $counts {
  puts "hold cells: $key $count"
}
