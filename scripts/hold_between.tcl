source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
read_db $::env(HOLD_DB)

# Where a hold cell's data comes from: "block" for a lane pin, "port" for an input port, or
# "register" for anything else, through buffers, inverters and delay cells.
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

# HOLD CELLS BETWEEN THE LEVELS
# A hold cell counts as top to lane when a lane pin is among its sinks and its data comes
# from the top's logic, as port to lane when it comes from an input port, and as lane to
# top when its data leaves a lane pin and reaches no other lane.
set counts [dict create top_to_lane 0 lane_to_top 0 port_to_lane 0 elsewhere 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] && ![string match *_hold_delay* [$inst getName]]} {
    continue
  }
  incr total
  set sinks [hold_sink_classes [[$inst findITerm Y] getNet] $SCAN_DOMAINS]
  set source [hold_source_class $inst]
  if {"block" in $sinks} {
    dict incr counts [expr {$source eq "port" ? "port_to_lane" : "top_to_lane"}]
  } elseif {$source eq "block"} {
    dict incr counts lane_to_top
  } else {
    dict incr counts elsewhere
  }
}
puts "hold cells: $total in $::env(HOLD_DB)"
dict for {key count} $counts {
  puts "hold cells: $key $count"
}
