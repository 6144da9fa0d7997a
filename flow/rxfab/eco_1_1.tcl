source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/eco_reports.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl
source $::env(FLOW_DIR)/common/eco_netlist.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set metrics_file [open $::env(REPORTS_DIR)/5_insert.tsv w]
set start [clock seconds]

# RELEASE 1.1 LOGIC
set logic [read_gate_netlist $::env(SYNTH_NETLIST_FILES)]
set port_bits [netlist_port_bits $logic]
set logic_cells [dict get $logic cells]
metric logic_cells [dict size $logic_cells]

# TAPS
# Each port of the logic joins the net on a pin of the 1.0 top. An output port takes that
# pin over: its old net is the matching *_old input. Clock ports join the leaf net of the
# registers beside which the RTL puts the new ones. A reset is taken from its buffer tree,
# at the buffer nearest to a register of the new logic's, because its root net ends in a
# gate enable's critical path.
set taps [dict create \
  core_clk         {u_cfg_cdc.status_request_q$_SDFFE_PP0P_ CLK} \
  core_reset_n     {u_core_reset.u_bypass Y u_cfg_cdc.status_request_q$_SDFFE_PP0P_} \
  status_taken     {u_cfg_cdc.u_status_held_gate.u_icg ENA} \
  status_held_clk  {u_cfg_cdc.status_held_q[312]$_DFF_P_ CLK} \
  pclk             {u_regs.irq_status_q[2]$_SDFF_PP0_ CLK} \
  irq_enable_clk   {u_regs.irq_enable_q[2]$_SDFF_PP0_ CLK} \
  status_words_clk {u_cfg_cdc.status_words[312]$_DFF_P_ CLK} \
  apb_reset_n      {u_apb_reset.u_bypass Y u_regs.irq_status_q[2]$_SDFF_PP0_} \
  status_loaded_n  {u_cfg_cdc.status_loaded$_SDFF_PP0_ QN} \
  status_first_n   {u_cfg_cdc.status_first$_SDFF_PP0_ QN} \
  commit_n         {u_regs.commit_q$_DFF_P_ QN} \
  strobe_n         {u_regs.strobe_q[0]$_DFF_P_ QN} \
  wdata_n          {u_regs.wdata_q[3]$_DFF_P_ QN} \
  enable_next      {u_regs.lane_target[0]$_SDFF_PP0_ D} \
  setup            {u_regs.access_q$_DFF_P_ D} \
  pwrite           {u_regs.write_q$_DFF_P_ D} \
  prdata_0_old     {u_regs.prdata[0]$_DFF_P_ D} \
  prdata_1_old     {u_regs.prdata[1]$_DFF_P_ D} \
  prdata_3_old     {u_regs.prdata[3]$_DFF_P_ D} \
  irq_old          {u_regs.irq$_SDFF_PP0_ D} \
  prdata_0_next    {u_regs.prdata[0]$_DFF_P_ D} \
  prdata_1_next    {u_regs.prdata[1]$_DFF_P_ D} \
  prdata_3_next    {u_regs.prdata[3]$_DFF_P_ D} \
  irq_next         {u_regs.irq$_SDFF_PP0_ D}]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set taps "lane_lock_loss\[$lane\]" [list u_lane_$lane st_lock_loss]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set taps "address_q_n\[$bit\]" [list "u_regs.address_q\[$bit\]\$_DFF_P_" QN]
  dict set taps "address\[$bit\]" [list "u_regs.address_q\[$bit\]\$_DFF_P_" D]
}

# The new registers, by their names in the logic without synthesis's suffix, take the names
# of the patched RTL's synthesis. Each is a scan flop on the leaf net of its neighbour, and
# goes into the neighbour's chain just ahead of it.
set new_flops [dict create \
  status_event_q {u_cfg_cdc.status_event_q$_SDFF_PP0_ u_cfg_cdc.status_request_q$_SDFFE_PP0P_} \
  status_held_q  {u_cfg_cdc.status_held_q[313]$_DFF_P_ u_cfg_cdc.status_held_q[312]$_DFF_P_} \
  status_words_q {u_cfg_cdc.status_words[313]$_DFF_P_ u_cfg_cdc.status_words[312]$_DFF_P_} \
  irq_status_q   {u_regs.irq_status_q[3]$_SDFF_PP0_ u_regs.irq_status_q[2]$_SDFF_PP0_} \
  irq_enable_q   {u_regs.irq_enable_q[3]$_SDFF_PP0_ u_regs.irq_enable_q[2]$_SDFF_PP0_}]

proc start_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# Of a net and the nets that buffers drive from it, the one whose driver is nearest to inst
proc nearest_buffered_net {root inst} {
  lassign [inst_center $inst] x0 y0
  set front [list $root]
  set best ""
  set best_distance 0.0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
          lassign [inst_center $load] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [[$load findITerm Y] getNet]
            set best_distance $distance
          }
        }
      }
    }
    set front $next
  }
  if {$best eq ""} {
    error "eco: [$root getName] has no buffer to take a tap from"
  }
  puts "eco: tap on [$best getName], [format %.1f $best_distance] um from [$inst getName]"
  return $best
}

dict for {bit direction} $port_bits {
  if {![dict exists $taps $bit]} {
    error "eco: port $bit of the logic has no tap"
  }
}
set port_nets [dict create]
set takeovers {}
dict for {bit tap} $taps {
  if {![dict exists $port_bits $bit]} {
    error "eco: tap $bit is no port of the logic"
  }
  set iterm [start_iterm {*}[lrange $tap 0 1]]
  if {[dict get $port_bits $bit] eq "input"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: [join $tap /] has no net"
    }
    if {[llength $tap] == 3} {
      set net [nearest_buffered_net $net [[start_iterm [lindex $tap 2] CLK] getInst]]
    }
    dict set port_nets $bit $net
  } else {
    set net [odb::dbNet_create $block "eco_1_1_$bit"]
    dict set port_nets $bit $net
    lappend takeovers $iterm $net
  }
}

# TRACE OF THE CHAINS
# Chain of each neighbour, before any change
set neighbour_chain [dict create]
set neighbours [lmap item [dict values $new_flops] {[start_iterm [lindex $item 1] SI] getInst}]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  foreach element [chain_elements $chain] {
    lassign $element kind iterm
    set inst [$iterm getInst]
    if {$kind eq "flop" && $inst in $neighbours} {
      dict set neighbour_chain $inst $chain
    }
  }
}
foreach inst $neighbours {
  if {![dict exists $neighbour_chain $inst]} {
    error "eco: [$inst getName] is on no scan chain"
  }
}

# START CELLS
# Fill gives way to the new cells and is placed again by the final stage. The router
# follows every change from here on.
remove_fillers
set start_cells [cell_state $block]
metric start_cells [dict size $start_cells]
global_route -start_incremental

# NEW CELLS AND NETS
proc logic_net {name} {
  global port_nets logic block
  set aliases [dict get $logic aliases]
  while {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  set net_name "eco_1_1_[string trim $name _]"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  return $net
}

set new_insts {}
dict for {name cell} $logic_cells {
  lassign $cell master_name pins
  set register [regsub {\$.*$} $name ""]
  if {[dict exists $new_flops $register]} {
    lassign [dict get $new_flops $register] inst_name neighbour_name
    set twin [scan_twin $master_name]
    if {$twin eq "" || [lindex $twin 1]} {
      error "eco: $master_name of $name has no scan twin with QN"
    }
    set master_name [lindex $twin 0]
    # The database keeps a register's brackets escaped, as in the netlist it was read from.
    set inst_name [string map {[ \\[ ] \\]} $inst_name]
  } elseif {[regexp {^(DFF|SDF|DLL|ICG)} $master_name]} {
    error "eco: register $name of the logic has no place in the chains"
  } else {
    set inst_name "eco_1_1_[string trim $name _]"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict for {pin net_name} $pins {
    [$inst findITerm $pin] connect [logic_net $net_name]
  }
  lappend new_insts $inst
}
foreach {iterm net} $takeovers {
  $iterm disconnect
  $iterm connect $net
}
dict for {register item} $new_flops {
  if {[$block findInst [string map {[ \\[ ] \\]} [lindex $item 0]]] eq "NULL"} {
    error "eco: the logic has no register $register"
  }
}

# SCAN
# A new flop goes into the chain just ahead of its neighbour: it takes the neighbour's
# scan input, and the neighbour shifts from it. Both are on one leaf net and edge, so the
# new link has no skew, and the link into the new flop is the neighbour's old one.
set chain_added [dict create]
dict for {name item} $new_flops {
  lassign $item inst_name neighbour_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  set neighbour [[start_iterm $neighbour_name SI] getInst]
  set scan_input [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_input
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
  set chain [dict get $neighbour_chain $neighbour]
  dict incr chain_added $chain
  puts "eco: $inst_name ahead of $neighbour_name in chain $chain"
}
global_connect

# Endpoints of the new paths, for the hold stage that follows the repair
set endpoints {}
foreach inst $new_insts {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    lappend endpoints "[$inst getName]/D" "[$inst getName]/SI"
  }
}
foreach {iterm net} $takeovers {
  lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
dict for {name item} $new_flops {
  lappend endpoints "[[[start_iterm [lindex $item 1] SI] getInst] getName]/SI"
}
set file [open $::env(RESULTS_DIR)/eco_1_1_endpoints.txt w]
puts $file [join $endpoints \n]
close $file

# Every start cell is kept from resizing and removal in the repair that follows, so that
# none grows out of its place.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Scan table of the ECO: the 1.0 table with the new flops counted in
set table [open $::env(BLOCK_SCAN_FILES)]
set lines [split [string trimright [read $table] \n] \n]
close $table
set out [open $::env(RESULTS_DIR)/rxfab_scan.tsv w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  set chain [lindex $fields 0]
  if {[dict exists $chain_added $chain]} {
    lset fields 3 [expr {[lindex $fields 3] + [dict get $chain_added $chain]}]
  }
  puts $out [join $fields \t]
}
close $out
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  chain_elements $chain
}

# PLACEMENT
# A new flop starts on its neighbour, a gate at the mean of the pins that it joins, with
# the new cells' own places taken again until they settle. Start cells are locked, so that
# legalization moves the new cells alone.
proc pin_points {inst} {
  global new_insts
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # A wide net, such as a reset, counts by its driver alone.
    set others [$net getITerms]
    if {[llength $others] > $::ECO_WIDE_NET} {
      set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {$other_inst in $new_insts} {
        lappend points [inst_center $other_inst]
      } else {
        lappend points [iterm_center $other]
      }
    }
  }
  return $points
}

proc iterm_center {iterm} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set ECO_WIDE_NET 12
set flop_insts [dict create]
dict for {name item} $new_flops {
  lassign $item inst_name neighbour_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  set neighbour [[start_iterm $neighbour_name SI] getInst]
  dict set flop_insts $inst $neighbour
  $inst setLocation {*}[$neighbour getLocation]
}
set gates [lmap inst $new_insts {expr {[dict exists $flop_insts $inst] ? [continue] : $inst}}]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $gates {
  $inst setLocation {*}$centre
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $gates {
    set points [pin_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  }
}
set wanted [dict create]
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
  dict set wanted $inst [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0.0
foreach inst $new_insts {
  lassign [dict get $wanted $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  set displacement [expr {max($displacement, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
}
metric new_cells [llength $new_insts]
metric new_cells_max_displacement_um [format %.2f $displacement]

# CHECK OF THE START CELLS
set moved 0
set resized 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name was removed"
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[lindex $now 0] ne [lindex $state 0]} {
    incr resized
  } elseif {$now ne $state} {
    incr moved
  }
}
metric start_cells_moved $moved
metric start_cells_resized $resized
if {$moved > 0 || $resized > 0} {
  error "eco: $moved start cells moved and $resized resized"
}

# INCREMENTAL ROUTE
# Every net on a new cell, and every net that lost or gained a pin, loses its wires and
# gets new guides; the detailed router keeps every other wire.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {iterm net} $takeovers {
  dict set touched [$net getName] $net
}
dict for {name item} $new_flops {
  set neighbour [[start_iterm [lindex $item 1] SI] getInst]
  set net [[$neighbour findITerm SI] getNet]
  dict set touched [$net getName] $net
}
metric nets_touched [dict size $touched]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $::env(REPORTS_DIR)/5_insert_drc.rpt -verbose 1
set markers [finish_route]
metric router_markers $markers
write_db $::env(RESULTS_DIR)/5_insert.odb
metric insert_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
close $metrics_file
