source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/eco_reports.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl
source $::env(FLOW_DIR)/common/eco_netlist.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
source $::env(FLOW_DIR)/common/eco_spares.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/eco_timing.tcl
eco_scenes_setup $::env(ECO_START_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set metrics_file [open $::env(REPORTS_DIR)/5_insert.tsv w]
set changed_nets [dict create]
set start_cells [cell_state $block]
metric start_cells [dict size $start_cells]

# RELEASE 1.3 LOGIC
set logic [read_gate_netlist $::env(SYNTH_NETLIST_FILES)]
set port_bits [netlist_port_bits $logic]
set logic_cells [dict get $logic cells]
metric logic_cells [dict size $logic_cells]

# TAPS
# Each input port of the logic joins the net on a pin of the 1.2 top; an output port takes
# that pin over. Clock ports join the leaf net of the registers beside which the RTL puts
# the new ones. A reset comes from its buffer tree, at the buffer nearest to the new
# register, since its root net ends in a gate enable's critical path.
set taps [dict create \
  core_clk         {pin u_cfg_cdc.status_event_q$_SDFF_PP0_ CLK} \
  core_reset_n     {tree u_core_reset.u_bypass Y u_cfg_cdc.status_event_q$_SDFF_PP0_} \
  status_start_n   {next_state u_cfg_cdc.status_event_q$_SDFF_PP0_ D *status_request_q* {}} \
  status_held_clk  {pin u_cfg_cdc.status_held_q[313]$_DFF_P_ CLK} \
  port0_lock_loss  {lane_or u_cfg_cdc.status_event_q$_SDFF_PP0_ D} \
  pclk             {pin u_regs.irq_status_q[3]$_SDFF_PP0_ CLK} \
  irq_enable_clk   {pin u_regs.irq_enable_q[3]$_SDFF_PP0_ CLK} \
  status_words_clk {pin u_cfg_cdc.status_words[313]$_DFF_P_ CLK} \
  apb_reset_n      {tree u_apb_reset.u_bypass Y u_regs.irq_status_q[3]$_SDFF_PP0_} \
  status_loaded_n  {pin u_cfg_cdc.status_loaded$_SDFF_PP0_ QN} \
  status_first_n   {pin u_cfg_cdc.status_first$_SDFF_PP0_ QN} \
  commit_n         {pin u_regs.commit_q$_DFF_P_ QN} \
  strobe_n         {pin u_regs.strobe_q[0]$_DFF_P_ QN} \
  wdata_n          {pin u_regs.wdata_q[4]$_DFF_P_ QN} \
  enable_next      {off_m7 u_regs.irq_enable_q[3]$_SDFF_PP0_ D} \
  setup            {pin u_regs.access_q$_DFF_P_ D} \
  pwrite           {pin u_regs.write_q$_DFF_P_ D} \
  prdata_4_old     {chain u_regs.prdata[4]$_DFF_P_ D} \
  irq_old          {chain u_regs.irq$_SDFF_PP0_ D} \
  prdata_4_next    {chain u_regs.prdata[4]$_DFF_P_ D} \
  irq_next         {chain u_regs.irq$_SDFF_PP0_ D}]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set taps "lane_lock_loss\[$lane\]" [list pin u_lane_$lane st_lock_loss]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set taps "address_q_n\[$bit\]" [list pin "u_regs.address_q\[$bit\]\$_DFF_P_" QN]
  dict set taps "address\[$bit\]" [list pin "u_regs.address_q\[$bit\]\$_DFF_P_" D]
}

# Bit 4 of every lane's configuration word has the next value that IRQ_ENABLE[4] needs
# (wdata_q[4] out of reset, 0 in it), so that tap may come from any of them: the nearest
# whose net keeps off M7, so that M7 and V6 stay held.
set enable_next_sources [lmap lane {0 1 2 3 4 5 6 7} {expr {"u_regs.lane_target\[[expr {5 * $lane + 1}]\]\$_SDFF_PP0_"}}]

# The new registers, by their names in the logic without synthesis's suffix: the RTL's
# name, the 1.2 register beside which the spare is clocked and chained, and the new
# register that feeds it. They are bound in this order, each to the spare scan flop
# nearest to its neighbour and its feeding register's spare. IRQ_ENABLE's clock comes
# straight from a clock gate of single drive, which a long branch would slow for every
# register on it, so its spare goes first; the event flag reaches the held word in half a
# core cycle, so the two spares go side by side.
set new_flops [dict create \
  irq_enable_q   {u_regs.irq_enable_q[4] u_regs.irq_enable_q[3]$_SDFF_PP0_ {}} \
  irq_status_q   {u_regs.irq_status_q[4] u_regs.irq_status_q[3]$_SDFF_PP0_ {}} \
  status_event_q {u_cfg_cdc.status_event_q[1] u_cfg_cdc.status_event_q$_SDFF_PP0_ {}} \
  status_held_q  {u_cfg_cdc.status_held_q[314] u_cfg_cdc.status_held_q[313]$_DFF_P_ status_event_q} \
  status_words_q {u_cfg_cdc.status_words[314] u_cfg_cdc.status_words[313]$_DFF_P_ {}}]

# A tap on a reset tree: of the nets that buffers and inverter pairs drive from the root,
# one off M7 with TAP_SLACK_FLOOR of setup slack in every scene, nearest to the root, then
# nearest to inst. Such a net is early and far from any critical path, so its new branch costs
# nothing.
set TAP_SLACK_FLOOR 150.0       ;# ps
proc tree_tap {root inst} {
  global TAP_SLACK_FLOOR eco_scenes
  lassign [inst_center $inst] x0 y0
  set front [list $root 0]
  set depth 0
  set best ""
  while {[llength $front] > 0 && $best eq ""} {
    set next {}
    set best_distance 0.0
    foreach {net inverted} $front {
      set driver [net_driver $net]
      if {!$inverted && $depth > 0} {
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set worst ""
        foreach scene [dict keys $eco_scenes] {
          foreach path [find_timing_paths -scenes [get_scenes $scene] -through $pin -path_delay max -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        lassign [iterm_point $driver] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set on_m7 [llength [nets_on_layer [list $net] M7]]
        if {$worst ne "" && $worst >= $TAP_SLACK_FLOOR && !$on_m7 && ($best eq "" || $distance < $best_distance)} {
          set best $net
          set best_distance $distance
          set best_slack $worst
        }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$load findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]
        }
      }
    }
    set front $next
    incr depth
  }
  if {$best eq ""} {
    error "eco: no net of [$root getName]'s tree has $TAP_SLACK_FLOOR ps of setup slack"
  }
  puts "eco: tap on [$best getName], [expr {$depth - 1}] levels from [$root getName], [format %.1f $best_slack] ps of slack, [format %.1f $best_distance] um from [$inst getName]"
  return $best
}

# Registers that a net depends on through logic alone
proc register_cone {net {depth 0}} {
  set registers {}
  set driver [net_driver $net]
  if {$depth > 12 || [llength $driver] != 1} {
    return $registers
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_register_master $master] || [$master isBlock]} {
    return [list [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[register_cone [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $registers]
}

# The input of a register's next-state gate that depends on a register matching source
# and on none matching exclude; of several, the one whose net has the fewest loads.
proc next_state_input {register pin source exclude} {
  set driver [net_driver [[find_iterm $register $pin] getNet]]
  set best ""
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cone [register_cone [$iterm getNet]]
    if {[lsearch -glob $cone $source] < 0 || ($exclude ne "" && [lsearch -glob $cone $exclude] >= 0)} {
      continue
    }
    if {$best eq "" || [llength [[$iterm getNet] getITerms]] < [llength [[$best getNet] getITerms]]} {
      set best $iterm
    }
  }
  if {$best eq ""} {
    error "eco: no input of ${register}'s next state depends on $source alone"
  }
  return $best
}

# Lane st_lock_loss pins that a net depends on through logic alone
proc lane_cone {net {depth 0}} {
  set lanes {}
  if {$depth > 12} {
    return $lanes
  }
  set driver [net_driver $net]
  if {[llength $driver] != 1} {
    return $lanes
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[[$driver getMTerm] getName] eq "st_lock_loss"} {
      lappend lanes [$inst getName]
    } else {
      lappend lanes "other"
    }
    return $lanes
  }
  if {[is_register_master $master] || [string match ICG* [$master getName]]} {
    return [list "other"]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend lanes {*}[lane_cone [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $lanes]
}

# The input in a register's next-state logic that reads the OR of all eight lanes' lock
# losses: nearest to D first.
proc lane_or_pin {register pin} {
  set wanted [lsort [lmap lane {0 1 2 3 4 5 6 7} {expr {"u_lane_$lane"}}]]
  set front [list [find_iterm $register $pin]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach iterm $front {
      if {[lane_cone [$iterm getNet]] eq $wanted} {
        return $iterm
      }
      set driver [net_driver [$iterm getNet]]
      if {[llength $driver] == 1 && ![is_register_master [[$driver getInst] getMaster]]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  error "eco: no input of ${register}'s logic reads the eight lanes' lock losses"
}

dict for {bit direction} $port_bits {
  if {![dict exists $taps $bit]} {
    error "eco: port $bit of the logic has no tap"
  }
}
set port_nets [dict create]
set takeovers {}
set takeover_endpoints {}
set tap_points [dict create]
dict for {bit tap} $taps {
  if {![dict exists $port_bits $bit]} {
    error "eco: tap $bit is no port of the logic"
  }
  lassign $tap kind inst_name pin
  switch $kind {
    pin { set iterm [find_iterm $inst_name $pin] }
    tree { set iterm [find_iterm $inst_name $pin] }
    chain { set iterm [hold_chain_head [find_iterm $inst_name $pin]] }
    lane_or { set iterm [lane_or_pin $inst_name $pin] }
    next_state { set iterm [next_state_input $inst_name $pin {*}[lrange $tap 3 4]] }
    off_m7 {
      lassign [inst_center [[find_iterm $inst_name CLK] getInst]] x0 y0
      set iterm ""
      set best_distance 0.0
      foreach source $enable_next_sources {
        set candidate [find_iterm $source $pin]
        if {[llength [nets_on_layer [list [$candidate getNet]] M7]] > 0} {
          continue
        }
        lassign [iterm_point $candidate] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$iterm eq "" || $distance < $best_distance} {
          set iterm $candidate
          set best_distance $distance
        }
      }
      if {$iterm eq ""} {
        error "eco: every source of $bit runs on M7"
      }
      puts "eco: $bit from [[$iterm getInst] getName], [format %.1f $best_distance] um away"
    }
  }
  if {[dict get $port_bits $bit] eq "input"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: [join [lrange $tap 1 2] /] has no net"
    }
    if {$kind eq "tree"} {
      set net [tree_tap $net [[find_iterm [lindex $tap 3] CLK] getInst]]
      set iterm [net_driver $net]
    }
    dict set port_nets $bit $net
  } else {
    set net [eco_net "eco_1_3_$bit"]
    dict set port_nets $bit $net
    lappend takeovers $iterm $net
    lappend takeover_endpoints "[db_name [lindex $tap 1]]/[lindex $tap 2]"
    puts "eco: $bit takes over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
  }
  dict set tap_points $bit [iterm_point $iterm]
}

# SCAN CHAINS BEFORE THE CHANGE
set neighbour_chain [dict create]
set neighbours [lmap item [dict values $new_flops] {[find_iterm [lindex $item 1] SI] getInst}]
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

# BINDING
# Each cell of the logic takes the nearest free spare of its kind: a register the spare
# scan flop nearest to its neighbour, a gate the one nearest to the pins that it joins,
# taps and cells bound before it. Gates go in the order of how many such pins they have.
set spare_pool [free_spares]
set kinds [dict create]
dict for {kind master} $SPARE_MASTERS {
  dict set kinds $master $kind
}
dict set kinds DFFHQNx1_ASAP7_75t_R sdf
set free_before [dict create]
dict for {kind insts} $spare_pool {
  dict set free_before $kind [llength $insts]
}

proc logic_net_name {name} {
  global logic
  set aliases [dict get $logic aliases]
  while {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  return $name
}

set bound [dict create]
set bound_points [dict create]
proc cell_points {name} {
  global logic_cells tap_points bound_points
  set points {}
  lassign [dict get $logic_cells $name] master pins
  dict for {pin net_name} $pins {
    set net_name [logic_net_name $net_name]
    if {[dict exists $tap_points $net_name]} {
      lappend points [dict get $tap_points $net_name]
    }
    dict for {other cell} $logic_cells {
      if {$other eq $name || ![dict exists $bound_points $other]} {
        continue
      }
      foreach other_net [dict values [lindex $cell 1]] {
        if {[logic_net_name $other_net] eq $net_name} {
          lappend points [dict get $bound_points $other]
          break
        }
      }
    }
  }
  return $points
}

set binding_file [open $::env(REPORTS_DIR)/5_insert_spares.tsv w]
puts $binding_file "cell\tkind\tspare\tdistance_um"
set register_cells [dict create]
dict for {name cell} $logic_cells {
  set register [regsub {\$.*$} $name ""]
  if {[dict exists $new_flops $register]} {
    dict set register_cells $register $name
  } elseif {[regexp {^(DFF|SDF|DLL|ICG)} [lindex $cell 0]]} {
    error "eco: register $name of the logic has no neighbour"
  }
}
dict for {register item} $new_flops {
  lassign $item rtl_name neighbour_name feeder
  if {![dict exists $register_cells $register]} {
    error "eco: the logic has no register $register"
  }
  set name [dict get $register_cells $register]
  set points [list [inst_center [[find_iterm $neighbour_name SI] getInst]]]
  if {$feeder ne ""} {
    lappend points [dict get $bound_points [dict get $register_cells $feeder]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [take_spare sdf $x $y] spare distance
  dict set bound $name $spare
  dict set bound_points $name [inst_center $spare]
  puts $binding_file "$rtl_name\tsdf\t[$spare getName]\t[format %.1f $distance]"
}

# A tap's buffer goes next to the tap, to keep the branch on the tapped net short.
foreach name [lsort [dict keys $logic_cells]] {
  if {![string match u_*_tap $name]} {
    continue
  }
  lassign [dict get $logic_cells $name] master pins
  set tap [logic_net_name [dict get $pins A]]
  lassign [take_spare buf {*}[dict get $tap_points $tap]] spare distance
  dict set bound $name $spare
  dict set bound_points $name [inst_center $spare]
  puts $binding_file "$name\tbuf\t[$spare getName]\t[format %.1f $distance]"
}

# Gates in front of the core clock's new registers come before the others, so that the
# pclk logic, with five times the period, takes the spares further off.
proc core_cone {names} {
  global logic_cells
  set drivers [dict create]
  dict for {name cell} $logic_cells {
    lassign $cell master pins
    foreach pin {Y QN} {
      if {[dict exists $pins $pin]} {
        dict set drivers [logic_net_name [dict get $pins $pin]] $name
      }
    }
  }
  set cone {}
  set front $names
  while {[llength $front] > 0} {
    set next {}
    foreach name $front {
      lassign [dict get $logic_cells $name] master pins
      dict for {pin net_name} $pins {
        if {$pin in {Y QN}} {
          continue
        }
        set net_name [logic_net_name $net_name]
        if {[dict exists $drivers $net_name]} {
          set driver [dict get $drivers $net_name]
          if {$driver ni $cone && ![regexp {^DFF} [lindex [dict get $logic_cells $driver] 0]]} {
            lappend cone $driver
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
  return $cone
}
set core_gates [core_cone [list [dict get $register_cells status_event_q] [dict get $register_cells status_held_q]]]
# The lock-loss ORs take the OR2 spares over their lanes first.
foreach name [lsort [dict keys $logic_cells]] {
  if {![regexp {^u_port[01]_link_([0-7])$} $name -> lane]} {
    continue
  }
  set points [cell_points $name]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set saved [dict get $spare_pool or2]
  dict set spare_pool or2 [lmap inst $saved {expr {[string match spare_lane_${lane}_or2_* [$inst getName]] ? $inst : [continue]}}]
  lassign [take_spare or2 $x $y] spare distance
  dict set spare_pool or2 [lsearch -all -inline -not -exact $saved $spare]
  dict set bound $name $spare
  dict set bound_points $name [inst_center $spare]
  puts $binding_file "$name\tor2\t[$spare getName]\t[format %.1f $distance]"
}
while {[dict size $bound] < [dict size $logic_cells]} {
  set best ""
  set best_count -1
  set pending [lmap name $core_gates {expr {[dict exists $bound $name] ? [continue] : $name}}]
  if {[llength $pending] == 0} {
    set pending [lsort [dict keys $logic_cells]]
  }
  foreach name $pending {
    if {[dict exists $bound $name]} {
      continue
    }
    set count [llength [cell_points $name]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "eco: cell $best of the logic joins no tap or bound cell"
  }
  set points [cell_points $best]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set master [lindex [dict get $logic_cells $best] 0]
  if {![dict exists $kinds $master]} {
    error "eco: $master of $best is no spare kind"
  }
  set kind [dict get $kinds $master]
  lassign [take_spare $kind $x $y] spare distance
  if {[[$spare getMaster] getName] ne $master && $kind ne "sdf"} {
    error "eco: spare [$spare getName] is no $master"
  }
  dict set bound $best $spare
  dict set bound_points $best [inst_center $spare]
  puts $binding_file "$best\t$kind\t[$spare getName]\t[format %.1f $distance]"
}

# REFINEMENT
# Greedy binding leaves a gate that came late far from the cells it joins. Each gate then
# moves to a free spare of its kind, or trades places with a gate of its kind, wherever
# that shortens the change's nets, the core clock's nets counting four times.
proc net_points {net_name} {
  global net_pins tap_points bound_points
  set points {}
  if {[dict exists $tap_points $net_name]} {
    lappend points [dict get $tap_points $net_name]
  }
  foreach cell [dict get $net_pins $net_name] {
    lappend points [dict get $bound_points $cell]
  }
  return $points
}
proc net_length {net_name} {
  set points [net_points $net_name]
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc cells_cost {cells} {
  global cell_nets net_weight
  set nets [lsort -unique [concat {*}[lmap cell $cells {dict get $cell_nets $cell}]]]
  set cost 0.0
  foreach net_name $nets {
    set cost [expr {$cost + [dict get $net_weight $net_name] * [net_length $net_name]}]
  }
  return $cost
}

# Late taps: what they reach through gates counts four times as well, since in scan shift
# the resets' paths are bounded to 800 ps and the old read data and interrupt arrive at
# their hold chains late.
set LATE_TAPS {core_reset_n status_start_n apb_reset_n prdata_4_old irq_old}
proc late_cone {} {
  global logic_cells LATE_TAPS
  set cone {}
  set front $LATE_TAPS
  while {[llength $front] > 0} {
    set next {}
    dict for {name cell} $logic_cells {
      lassign $cell master pins
      if {[regexp {^DFF} $master] || $name in $cone} {
        continue
      }
      dict for {pin net_name} $pins {
        if {$pin ni {Y QN} && [logic_net_name $net_name] in $front} {
          lappend cone $name
          lappend next [logic_net_name [dict get $pins Y]]
          break
        }
      }
    }
    set front $next
  }
  return $cone
}
set net_pins [dict create]
set cell_nets [dict create]
set net_weight [dict create]
set core_cells [concat $core_gates [lmap register {status_event_q status_held_q} {dict get $register_cells $register}] [late_cone]]
dict for {name cell} $logic_cells {
  set nets {}
  dict for {pin net_name} [lindex $cell 1] {
    set net_name [logic_net_name $net_name]
    if {$pin eq "CLK" || $net_name in $nets} {
      continue
    }
    lappend nets $net_name
    dict lappend net_pins $net_name $name
    set weight [expr {$name in $core_cells ? 4.0 : 1.0}]
    if {![dict exists $net_weight $net_name] || [dict get $net_weight $net_name] < $weight} {
      dict set net_weight $net_name $weight
    }
  }
  dict set cell_nets $name $nets
}
set movable [lmap name [lsort [dict keys $logic_cells]] {
  expr {[regexp {^(DFF|SDF)} [lindex [dict get $logic_cells $name] 0]] || [regexp {^u_port[01]_link_} $name] ? [continue] : $name}
}]
set kind_of [dict create]
foreach name $movable {
  dict set kind_of $name [dict get $kinds [lindex [dict get $logic_cells $name] 0]]
}
set moves 0
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach name $movable {
    set kind [dict get $kind_of $name]
    set here [dict get $bound $name]
    set best ""
    set best_gain 0.01
    set candidates [lmap inst [dict get $spare_pool $kind] {list $inst ""}]
    foreach other $movable {
      if {$other ne $name && [dict get $kind_of $other] eq $kind} {
        lappend candidates [list [dict get $bound $other] $other]
      }
    }
    foreach candidate $candidates {
      lassign $candidate inst other
      set cells [expr {$other eq "" ? [list $name] : [list $name $other]}]
      set before [cells_cost $cells]
      dict set bound_points $name [inst_center $inst]
      if {$other ne ""} {
        dict set bound_points $other [inst_center $here]
      }
      set gain [expr {$before - [cells_cost $cells]}]
      dict set bound_points $name [inst_center $here]
      if {$other ne ""} {
        dict set bound_points $other [inst_center $inst]
      }
      if {$gain > $best_gain} {
        set best $candidate
        set best_gain $gain
      }
    }
    if {$best ne ""} {
      lassign $best inst other
      if {$other eq ""} {
        dict set spare_pool $kind [concat [lsearch -all -inline -not -exact [dict get $spare_pool $kind] $inst] [list $here]]
      } else {
        dict set bound $other $here
        dict set bound_points $other [inst_center $here]
      }
      dict set bound $name $inst
      dict set bound_points $name [inst_center $inst]
      incr moves
      set improved 1
    }
  }
  if {!$improved} {
    break
  }
}
metric binding_moves $moves
set total 0.0
foreach net_name [dict keys $net_weight] {
  set total [expr {$total + [net_length $net_name]}]
}
metric change_net_length_um [format %.1f $total]
dict for {name spare} $bound {
  puts $binding_file "final\t$name\t[$spare getName]"
}
close $binding_file
metric spares_used [dict size $bound]

# The held word's exceptions select its registers by name, so the change's constraints
# must name the spare that holds bit 314.
set file [open $::env(ECO_SDC_FILE)]
set eco_sdc [read $file]
close $file
dict for {name spare} $bound {
  if {[string match status_held_q* $name] && ![regexp "\\m[$spare getName]\\M" $eco_sdc]} {
    error "eco: $::env(ECO_SDC_FILE) does not name [$spare getName], which holds bit 314 of the status word"
  }
}

# NETS OF THE CHANGE
# Ports keep their taps' nets. A register's output and the nets named in the logic take
# the RTL's names; the rest are numbered as synthesis numbered them.
set register_outputs [dict create]
dict for {name cell} $logic_cells {
  set register [regsub {\$.*$} $name ""]
  if {[dict exists $new_flops $register]} {
    set rtl_name [lindex [dict get $new_flops $register] 0]
    regexp {^(.*?)(\[[0-9]+\])?$} $rtl_name -> stem index
    dict set register_outputs [logic_net_name [dict get [lindex $cell 1] QN]] "${stem}_n$index"
  }
}
proc logic_net {name} {
  global port_nets register_outputs
  set name [logic_net_name $name]
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  if {[dict exists $register_outputs $name]} {
    return [eco_net [dict get $register_outputs $name]]
  }
  return [eco_net "eco_1_3_[string trim $name _]"]
}

dict for {name spare} $bound {
  release_spare $spare
}
dict for {name spare} $bound {
  lassign [dict get $logic_cells $name] master pins
  dict for {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: spare [$spare getName] has no pin $pin"
    }
    move_iterm $iterm [logic_net $net_name]
  }
}
foreach {iterm net} $takeovers {
  move_iterm $iterm $net
}

# SCAN
# A new flop goes into the chain just ahead of its neighbour: it takes the neighbour's
# scan input, and the neighbour shifts from it. Both are on one leaf net and edge, so the
# chains keep their order of clocks. The scan enable comes from the neighbour's scan_en
# leaf, or from the nearest leaf with room where that one has the tree's 12 loads.
proc scan_en_leaf {spare neighbour} {
  global SCAN_TREE_FANOUT
  set net [[$neighbour findITerm SE] getNet]
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] < $SCAN_TREE_FANOUT} {
    return $net
  }
  lassign [inst_center $spare] x0 y0
  set best ""
  set best_distance 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match scan_en_tree_* [$net getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] >= $SCAN_TREE_FANOUT || [lsearch -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*] >= 0} {
      continue
    }
    lassign [iterm_point [net_driver $net]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan_en leaf has room for [$spare getName]"
  }
  return $best
}

set chain_added [dict create]
set scan_file [open $::env(REPORTS_DIR)/5_insert_registers.tsv w]
puts $scan_file "register\tspare\tclock_net\tneighbour\tchain\tscan_enable_net"
dict for {name spare} $bound {
  set register [regsub {\$.*$} $name ""]
  if {![dict exists $new_flops $register]} {
    continue
  }
  lassign [dict get $new_flops $register] rtl_name neighbour_name
  set neighbour [[find_iterm $neighbour_name SI] getInst]
  set scan_input [[$neighbour findITerm SI] getNet]
  move_iterm [$spare findITerm SI] $scan_input
  move_iterm [$neighbour findITerm SI] [[$spare findITerm QN] getNet]
  set enable [scan_en_leaf $spare $neighbour]
  move_iterm [$spare findITerm SE] $enable
  set chain [dict get $neighbour_chain $neighbour]
  dict incr chain_added $chain
  puts $scan_file "$rtl_name\t[$spare getName]\t[[[$spare findITerm CLK] getNet] getName]\t$neighbour_name\t$chain\t[$enable getName]"
}
close $scan_file
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  chain_elements $chain
}

# Scan table of the change: the 1.2 table with the new flops counted in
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

# REVISION 0x04
# Each revision bit that changes moves its read-logic inputs to the nearest revision tie of
# the new value. The spare ties beside the revision ties were placed without a net, and
# sign-off takes a cell without connections for one that is absent, so connecting one read
# as a cell added in a trial; the revision ties of other bits hold the same constants.
set REVISION_BEFORE 0x03
set REVISION_AFTER 0x04
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp $REVISION_TIE_PATTERN [$inst getName]] && [regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set revision_ties $bit $inst
  }
}
if {[dict size $revision_ties] != 8} {
  error "eco: [dict size $revision_ties] revision ties found, 8 expected"
}
proc tie_output {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}
set revision_file [open $::env(REPORTS_DIR)/5_insert_revision.tsv w]
puts $revision_file "bit\tfrom\tto\tinputs"
set moves {}
for {set bit 0} {$bit < 8} {incr bit} {
  set old [expr {($REVISION_BEFORE >> $bit) & 1}]
  set new [expr {($REVISION_AFTER >> $bit) & 1}]
  if {$old == $new} {
    continue
  }
  set tie [dict get $revision_ties $bit]
  set expected [expr {$old ? "TIEHI" : "TIELO"}]
  if {![string match $expected* [[$tie getMaster] getName]]} {
    error "eco: revision tie of bit $bit is no $expected"
  }
  set inputs [lmap iterm [[[tie_output $tie] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [inst_center $tie] x0 y0
  set source ""
  set best_distance 0.0
  dict for {other inst} $revision_ties {
    set value [expr {($REVISION_BEFORE >> $other) & 1}]
    if {$value != $new} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$source eq "" || $distance < $best_distance} {
      set source $inst
      set best_distance $distance
    }
  }
  lappend moves [list $bit $tie $source $inputs]
}
# All inputs move after every source is chosen, so that no tie serves as old and new at once.
foreach move $moves {
  lassign $move bit tie source inputs
  set net [[tie_output $source] getNet]
  foreach iterm $inputs {
    move_iterm $iterm $net
  }
  puts $revision_file "$bit\t[$tie getName]\t[$source getName]\t[llength $inputs]"
}
close $revision_file

# Spares other than flops stay kept from any later repair.
dict for {name spare} $bound {
  if {![spare_is_flop [$spare getMaster]]} {
    $spare setDoNotTouch 1
  }
}

# CHECK OF THE START CELLS
set added 0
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
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
metric cells_added $added
metric cells_moved $moved
metric cells_resized $resized
if {$added > 0 || $moved > 0 || $resized > 0} {
  error "eco: $added cells added, $moved moved and $resized resized"
}

# NETS TO ROUTE
# Every net that the change connects or cuts loses its wires. M7 is held unless one of
# them already runs there.
set on_m7 [nets_on_layer [dict values $changed_nets] M7]
metric nets_changed [dict size $changed_nets]
metric nets_changed_on_m7 [llength $on_m7]
set file [open $::env(RESULTS_DIR)/5_insert_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $file $name
}
close $file
# Nets on paths with less than CRITICAL_SLACK of setup slack in any scene of release 1.2:
# the router keeps new wires a spacing further from them, so that coupling does not slow them.
set CRITICAL_SLACK 120.0        ;# ps
set critical [dict create]
foreach scene [dict keys $eco_scenes] {
  foreach path [find_timing_paths -scenes [get_scenes $scene] -path_delay max -slack_max $CRITICAL_SLACK \
                  -group_path_count 10000 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set critical [get_full_name $net] 1
      }
    }
  }
}
set file [open $::env(RESULTS_DIR)/5_insert_critical_nets.txt w]
foreach name [lsort [dict keys $critical]] {
  if {![dict exists $changed_nets $name]} {
    puts $file $name
  }
}
close $file
metric critical_nets [dict size $critical]

set file [open $::env(RESULTS_DIR)/5_insert_top_layer.txt w]
puts $file [expr {[llength $on_m7] > 0 ? "M7" : "M6"}]
close $file
foreach name $on_m7 {
  puts "eco: $name runs on M7"
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Endpoints of the new paths, for the hold stage
set endpoints {}
dict for {name spare} $bound {
  if {[spare_is_flop [$spare getMaster]]} {
    lappend endpoints "[$spare getName]/D" "[$spare getName]/SI"
  }
}
lappend endpoints {*}$takeover_endpoints
dict for {name item} $new_flops {
  lappend endpoints "[[[find_iterm [lindex $item 1] SI] getInst] getName]/SI"
}
set file [open $::env(RESULTS_DIR)/5_insert_endpoints.txt w]
puts $file [join $endpoints \n]
close $file

write_db $::env(RESULTS_DIR)/5_insert.odb
write_def $::env(RESULTS_DIR)/5_insert.def
close $metrics_file
