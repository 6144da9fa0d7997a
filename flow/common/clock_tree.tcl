# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $::MACRO_MASTERS [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact $::MACRO_CLOCK_PINS [[$iterm getMTerm] getName]] < 0} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set registers {}
      foreach other [$net getITerms] {
        if {[is_register_master [[$other getInst] getMaster]] && [[$other getMTerm] getName] eq "CLK"} {
          lappend registers [$other getInst]
        }
      }
      if {[llength $registers] == 0} {
        error "clock tree: no register beside [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
      $iterm disconnect
      lappend detached [list $iterm $registers]
    }
  }
  return $detached
}

# Each macro clock pin gets a buffer of its own, beside the pin, on the net that feeds
# the leaf buffer of the nearest register: a pin of 25 fF and its wire on a register leaf
# made that leaf 80 ps late.
proc attach_macro_clocks {detached} {
  global MACRO_CLOCK_BUFFER
  set block [ord::get_db_block]
  set count 0
  foreach item $detached {
    lassign $item iterm registers
    lassign [iterm_center $iterm] x y
    set best ""
    foreach register $registers {
      lassign [inst_center $register] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $register]
      }
    }
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    set driver [net_driver $leaf]
    set parent $leaf
    if {[llength $driver] == 1 && [regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    set buffer [new_inst $MACRO_CLOCK_BUFFER "macro_clock_buffer_$count" $x $y]
    set net [new_net "macro_clock_$count"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] by [$buffer getName] from [$parent getName], beside the leaf of [[lindex $best 1] getName]"
  }
}

# LATENCY AND SKEW
# Latency of a register clock pin: the midpoint of early and late arrival of the edge
# that the register acts on, from any edge of the clock.
proc clock_pin_latency {pin clock} {
  set active [expr {[is_falling_edge [get_name [get_property [get_property $pin instance] liberty_cell]]] ? "f" : "r"}]
  # With two corners loaded, latencies are read at the slow one.
  set corner {}
  if {[info exists ::HOLD_CORNERS] && ![info exists ::env(LIB_CORNER)]} {
    set corner [list -scene [lindex $::HOLD_CORNERS 0]]
  }
  with_output_to_variable text [list report_arrival {*}$corner $pin]
  # Arrivals from the falling source edge count from that edge.
  set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
  set latency ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock (\[\\^v\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> edge rise_early rise_late fall_early fall_late]} {
      set early [expr {$active eq "r" ? $rise_early : $fall_early}]
      set late [expr {$active eq "r" ? $rise_late : $fall_late}]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set latency [expr {($early + $late) / 2.0 - ($edge eq "v" ? $fall : 0.0)}]
      }
    }
  }
  return $latency
}

# Per clock: register count, least, mean and greatest latency, and the spread between
# them as the skew. Macros and clock gates are no sinks here.
proc clock_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[string match ICG* [get_name $cell]] || [string match fakeregfile* [get_name $cell]]} {
      continue
    }
    set latency [clock_pin_latency $pin $clock]
    if {$latency ne ""} {
      lappend latencies [list [get_full_name $pin] $latency]
    }
  }
  return $latencies
}

proc clock_report {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [clock_latencies $name]
    if {[llength $latencies] == 0} {
      metric "latency_ps:$name" none
      continue
    }
    set values [lmap item $latencies {lindex $item 1}]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    metric "registers:$name" [llength $values]
    metric "latency_min_ps:$name" [format %.1f $least]
    metric "latency_mean_ps:$name" [format %.1f $mean]
    metric "latency_max_ps:$name" [format %.1f $most]
    metric "skew_ps:$name" [format %.1f [expr {$most - $least}]]
  }
}

# LANE CLOCKS AT THE TOP
# A lane's insertion delay on a clock pin, in ps, from its timing view: the midpoint of
# the rising min and max clock tree paths, at the sharpest input slew of the table.
proc view_insertion_delay {lib_file pin} {
  set f [open $lib_file]
  set text [read $f]
  close $f
  regexp {time_unit\s*:\s*"?1(\w+)"?} $text -> unit
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "clock tree: no pin $pin in $lib_file"
  }
  set next [string first "    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{[^\}]*?values\("([-0-9.e]+)}]
    if {![regexp $pattern $body -> value]} {
      error "clock tree: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    lappend values [expr {$value * $scale}]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Latency of each lane's registers: the top's arrival at the lane pin plus the lane's own
# insertion delay, and the spread over the lanes.
proc lane_clock_report {lane_insts lib_file} {
  foreach pin {core_clk rx_clk} {
    set inside [view_insertion_delay $lib_file $pin]
    metric "lane_insertion_ps:$pin" [format %.1f $inside]
    set totals {}
    dict for {index inst} $lane_insts {
      set clock [expr {$pin eq "core_clk" ? "core_clk" : "rx_clk_$index"}]
      set outside [clock_pin_latency [get_pins [$inst getName]/$pin] $clock]
      set total [expr {$outside + $inside}]
      metric "lane_latency_ps:$pin:$index" [format %.1f $total]
      lappend totals $total
    }
    # Only the core trees of the lanes share a clock.
    if {$pin eq "core_clk"} {
      metric "lane_skew_ps:$pin" [format %.1f [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]]
    }
  }
}

# LAUNCHER LEAVES
# Mean latency of the launchers, the worst hold from them and the worst setup into them.
# Scan links are left out of hold here: the chains are ordered by latency after this
# step, and shift repair mends the links.
proc launcher_state {names clock} {
  set pins [get_pins [lmap name $names {string cat $name /CLK}]]
  set latencies [lmap pin $pins {clock_pin_latency $pin $clock}]
  set hold 1e6
  set hold_end none
  foreach path [find_timing_paths -from $pins -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || [get_name [get_property $end liberty_port]] ne "SI"} {
      set hold [get_property $path slack]
      set hold_end [get_full_name $end]
      break
    }
  }
  set setup [find_timing_paths -to [get_cells $names] -path_delay max -group_path_count 1 -sort_by_slack]
  list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $hold \
    [expr {[llength $setup] > 0 ? [get_property [lindex $setup 0] slack] : 1e6}] $hold_end
}

# A new leaf buffer for the launchers, fed from the tap; returns the buffer.
proc build_launcher_leaf {names tap cell name} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    lassign [inst_center [$block findInst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap name $names {string cat $name /CLK}]] \
    -location $location -buffer_name $name -net_name ${name}_net]
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  set inst [$block findInst $buffer_name]
  set input [$inst findITerm A]
  $input disconnect
  $input connect $tap
  return $inst
}

proc remove_launcher_leaf {names leaf buffer} {
  set block [ord::get_db_block]
  set output [[$buffer findITerm Y] getNet]
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Moves launchers off their leaf to a leaf buffer of their own, tapped one or two levels
# up the tree, with the cell that brings them nearest the aimed latency. A trial is refused
# unless it is more than the tolerance earlier, with hold from the launchers and setup into
# them at their floors. Returns the number of buffers added.
proc launcher_leaf {names leaf clock aim latency tolerance hold_floor setup_floor cells name} {
  set taps {}
  set net $leaf
  for {set level 0} {$level < 2} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $driver] == 2 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend taps $net
  }
  set best ""
  foreach tap $taps {
    foreach cell $cells {
      set buffer [build_launcher_leaf $names $tap $cell $name]
      estimate_parasitics -placement
      lassign [launcher_state $names $clock] trial_latency trial_hold trial_setup trial_hold_end
      remove_launcher_leaf $names $leaf $buffer
      estimate_parasitics -placement
      puts "clock tree:   tap [$tap getName] $cell: [format %.1f $trial_latency] ps, hold [format %.1f $trial_hold] ps ($trial_hold_end), setup into them [format %.1f $trial_setup] ps"
      if {$trial_latency >= $latency - $tolerance || $trial_hold < $hold_floor || $trial_setup < $setup_floor} {
        continue
      }
      set error [expr {abs($trial_latency - $aim)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $tap $cell]
      }
    }
  }
  if {$best eq ""} {
    puts "clock tree:   no tap kept"
    return 0
  }
  lassign $best error tap cell
  build_launcher_leaf $names $tap $cell $name
  estimate_parasitics -placement
  lassign [launcher_state $names $clock] latency hold setup
  puts "clock tree:   new leaf $cell from [$tap getName] at [format %.1f $latency] ps, [format %+.1f [expr {$latency - $aim}]] ps from the aim, hold [format %.1f $hold] ps, setup into them [format %.1f $setup] ps"
  return 1
}
