# THRESHOLD-VOLTAGE SWAP
# A low-Vt cell takes its regular-Vt twin of the same footprint, so that no wire changes.
# Setup is judged at the slow corner and hold at every corner of HOLD_CORNERS, in every
# sign-off mode, on the routed parasitics.

# MODES AND CORNERS
# Each sign-off mode gets a scene at each corner; the func mode takes over the scenes of
# define_corners and drops the flow's SDC. Returns {scene mode:corner}.
proc swap_scenes {spef} {
  global HOLD_CORNERS MACRO_LIB_FILES
  set scenes [dict create]
  set sdc_dir [file dirname $::env(SDC_FILE)]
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
      dict set scenes $scene $mode:$corner
      # A single read for all scenes left the fast corner's hold off.
      read_spef -corner $scene $spef
    }
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
  return $scenes
}

proc setup_scenes {scenes} {
  set slow [lindex $::HOLD_CORNERS 0]
  dict keys [dict filter $scenes value *:$slow]
}

# CLOCK NETWORK
# Every cell that drives a clock net in some mode, or takes one at a pin other than a
# register's clock, with the clock gates and latches wherever they are. Registers are
# the tree's loads, not part of it.
proc clock_network_cells {modes} {
  set cells [dict create]
  foreach mode $modes {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_register_master [$inst getMaster]]} {
          dict set cells [$inst getName] 1
        }
      }
    }
  }
  set_mode [lindex $modes 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# PORT BUDGETS
# Port budgets count from a register near the mean clock arrival, and sign-off picks that
# register in a session of one corner, so it may not be the one the stage's scenes pick. A
# register's clock pin loads its branch of the tree, which a swap makes lighter, so each
# swapped register moves the budgets of its clock by hundredths of a ps where the stage
# can't see it. Registers of a clock with a port path near the guard or the hold floor
# keep their flavour. Returns the names of those clocks.
proc tight_budget_clocks {scenes} {
  set clocks [dict create]
  set setup_limit [expr {$::SWAP_SETUP_GUARD + $::SWAP_BUDGET_ROOM}]
  set hold_limit [expr {$::SWAP_HOLD_FLOOR + $::SWAP_HOLD_ROOM + $::SWAP_BUDGET_ROOM}]
  foreach scene [dict keys $scenes] {
    set checks [list min $hold_limit]
    if {$scene in [setup_scenes $scenes]} {
      lappend checks max $setup_limit
    }
    foreach {delay limit} $checks {
      foreach ends [list [list -from [all_inputs]] [list -to [all_outputs]]] {
        foreach path [find_timing_paths {*}$ends -scenes [get_scenes $scene] -path_delay $delay -slack_max $limit \
                        -group_path_count 100000 -endpoint_path_count 1] {
          foreach clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
            if {$clock ne ""} {
              dict set clocks [get_name $clock] 1
            }
          }
        }
      }
    }
  }
  dict keys $clocks
}

# CANDIDATES
# Returns {name {inst class twin}} for each low-Vt cell that may swap, and counts the
# ones kept by reason.
proc swap_candidates {clock_cells tight_clocks} {
  set db [ord::get_db]
  set candidates [dict create]
  set kept [dict create clock 0 port_budget 0 spare 0 tie 0 dont_touch 0 no_twin 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} {
      dict incr kept clock
    } elseif {[is_register_master [$inst getMaster]] && [register_on_clocks $inst $tight_clocks]} {
      dict incr kept port_budget
    } elseif {[string match spare_* $name]} {
      dict incr kept spare
    } elseif {[regexp {^TIE} $master]} {
      dict incr kept tie
    } elseif {[$inst isDoNotTouch]} {
      dict incr kept dont_touch
    } elseif {[set twin [$db findMaster ${base}_ASAP7_75t_R]] eq "NULL"} {
      dict incr kept no_twin
    } else {
      set class [expr {[is_register_master [$inst getMaster]] ? "flop" : [regexp {^HB} $master] ? "hold" : "logic"}]
      dict set candidates $name [list $inst $class $twin]
    }
  }
  return [list $candidates $kept]
}

proc register_on_clocks {inst clocks} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  foreach mode {func shift mbist} {
    set_mode $mode
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $clocks} {
        set_mode func
        return 1
      }
    }
  }
  set_mode func
  return 0
}

# SLACK
# Worst setup slack through a cell, over every pin and scene
proc cell_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints under a limit in the given scenes: {{scene pin_name} {slack pin}}
proc endpoint_slacks {scenes delay limit} {
  set table [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes [get_scenes $scene] -path_delay $delay -slack_max $limit \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set key [list $scene [get_full_name $end]]
      set slack [get_property $path slack]
      if {![dict exists $table $key] || $slack < [lindex [dict get $table $key] 0]} {
        dict set table $key [list $slack $end]
      }
    }
  }
  return $table
}

# An endpoint breaks the swap when it falls under the limit and under where it was
# before: {scene pin_name delay slack limit pin}.
proc swap_violations {before delay scenes limit} {
  set found {}
  dict for {key value} [endpoint_slacks $scenes $delay $limit] {
    lassign $value slack end
    set bound $limit
    if {[dict exists $before $key]} {
      set bound [expr {min($limit, [lindex [dict get $before $key] 0])}]
    }
    if {$slack < $bound - $::SWAP_TOLERANCE} {
      lappend found [list {*}$key $delay $slack $bound $end]
    }
  }
  return $found
}

# SWAPS
proc swap_to {name master} {
  global swap_cells
  set inst [lindex [dict get $swap_cells $name] 0]
  $inst swapMaster $master
}

# The database keeps bus bits escaped in instance names, where the timer does not.
proc db_name {cell} {
  set inst [sta::sta_to_db_inst $cell]
  expr {$inst eq "NULL" ? "" : [$inst getName]}
}

# Nets from a register's clock pin up to the clock port, through the tree's cells
proc clock_path_nets {iterm} {
  set nets {}
  for {set depth 0} {$depth < 40 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set driver [net_driver $net]
    if {[llength $driver] != 1 || [is_register_master [[$driver getInst] getMaster]]} {
      break
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set iterm $input
          break
        }
      }
    }
  }
  return $nets
}

# Swapped cells that load the given nets
proc swapped_loads {nets swapped} {
  set names {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $swapped $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

# Swapped cells that can move the worst path to an endpoint: {name cell_delay}. The cells
# on the path come first, with the delay of each at its output pin, then with no delay the
# endpoint's own cell, the other loads of the path's nets, and the registers whose clock
# pins load the launch or capture clock path (a regular-Vt register's clock pin is lighter,
# so its tree branch arrives earlier). A port's capture clock is its budget's reference pin.
proc path_swaps {scene end delay swapped} {
  set cells {}
  set others {}
  foreach path [find_timing_paths -to $end -scenes [get_scenes $scene] -path_delay $delay -group_path_count 1] {
    set previous ""
    set nets {}
    set clock_pins {}
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [get_property $pin direction] eq "output"} {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $swapped $name] && $previous ne ""} {
          lappend cells [list $name [expr {$arrival - $previous}]]
        }
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
        if {$previous eq "" && [$inst findITerm CLK] ne "NULL"} {
          lappend clock_pins [$inst findITerm CLK]
        }
      }
      set previous $arrival
    }
    set capture [get_property $path endpoint_clock_pin]
    if {$capture ne "" && [sta::sta_to_db_pin $capture] ne "NULL"} {
      lappend clock_pins [sta::sta_to_db_pin $capture]
    }
    if {![get_property $end is_port]} {
      lappend others [db_name [get_property $end instance]]
    }
    lappend others {*}[swapped_loads $nets $swapped]
    foreach clock_pin $clock_pins {
      lappend others {*}[swapped_loads [clock_path_nets $clock_pin] $swapped]
    }
  }
  set listed [lmap item $cells {lindex $item 0}]
  foreach name [lsort -unique $others] {
    if {[dict exists $swapped $name] && $name ni $listed} {
      lappend cells [list $name 0.0]
    }
  }
  return $cells
}

# Swapped cells in the fan-in of an endpoint, and the registers that share its clock
# leaf, whose clock pins load that net.
proc cone_swaps {end swapped} {
  set names {}
  foreach cell [get_fanin -to $end -flat -only_cells] {
    lappend names [db_name $cell]
  }
  if {![get_property $end is_port]} {
    set inst [sta::sta_to_db_inst [get_property $end instance]]
    lappend names [$inst getName]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      foreach iterm [[$clock getNet] getITerms] {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  lsort -unique [lmap name $names {expr {[dict exists $swapped $name] ? $name : [continue]}}]
}

# ROUND
# Swaps a batch, then undoes swaps on each path that broke the setup guard or the hold
# floor until none does. A setup miss first undoes the slowest swapped cells of its worst
# path, as many as the missing slack asks for, then the swaps beside the path; a hold miss
# undoes the swaps beside its path. An endpoint that misses after SWAP_PATH_TRIES such
# rounds undoes every swap of the batch in its fan-in and clock leaf. Returns the names
# kept and the names undone.
proc swap_round {batch before_setup before_hold scenes} {
  global swap_cells
  set swapped [dict create]
  foreach name $batch {
    swap_to $name [lindex [dict get $swap_cells $name] 2]
    dict set swapped $name 1
  }
  set undone {}
  set tries [dict create]
  set setup_scenes [setup_scenes $scenes]
  set hold_limit [expr {$::SWAP_HOLD_FLOOR + $::SWAP_HOLD_ROOM}]
  while {1} {
    incr ::swap_updates
    set violations [concat [swap_violations $before_setup max $setup_scenes $::SWAP_SETUP_GUARD] \
      [swap_violations $before_hold min [dict keys $scenes] $hold_limit]]
    if {[llength $violations] == 0} {
      break
    }
    set back [dict create]
    foreach violation $violations {
      lassign $violation scene pin delay slack bound end
      set key "$scene $pin $delay"
      dict incr tries $key
      set names {}
      if {[dict get $tries $key] <= $::SWAP_PATH_TRIES} {
        set needed [expr {$bound - $slack}]
        set gained 0.0
        foreach item [lsort -real -decreasing -index 1 [path_swaps $scene $end $delay $swapped]] {
          lassign $item name cell_delay
          if {$delay eq "max" && $gained >= $needed} {
            break
          }
          # A slower data path only helps hold.
          if {$delay eq "min" && $cell_delay > 0.0} {
            continue
          }
          lappend names $name
          set gained [expr {$gained + $cell_delay * $::SWAP_DELAY_SHARE}]
        }
      }
      if {[llength $names] == 0} {
        set names [cone_swaps $end $swapped]
      }
      if {[llength $names] == 0} {
        # No swap of the batch reaches this endpoint, so the whole batch goes back.
        puts "vt swap: $delay miss at $pin in $scene ([format %.2f $slack] ps against\
          [format %.2f $bound]) is reached by no swap; the batch is undone"
        set names [dict keys $swapped]
      }
      foreach name $names {
        dict set back $name 1
      }
    }
    foreach name [dict keys $back] {
      set inst [lindex [dict get $swap_cells $name] 0]
      $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
      dict unset swapped $name
      lappend undone $name
    }
    if {[dict size $back] == 0} {
      break
    }
  }
  return [list [dict keys $swapped] $undone]
}

# PASSES
# Each pass swaps in bins by the worst setup slack through a cell, the roomiest first, and
# times every bin before the next. A cell undone once may come back in a later pass, as
# the slack around it moves; one undone twice keeps its flavour. Passes end when one keeps
# no new swap.
proc swap_passes {before_setup before_hold scenes} {
  global swap_cells swap_kept
  set refusals [dict create]
  for {set pass 1} {$pass <= $::SWAP_PASSES} {incr pass} {
    set added 0
    foreach step $::SWAP_BINS {
      set batch {}
      dict for {name item} $swap_cells {
        if {[dict exists $swap_kept $name] || ([dict exists $refusals $name] && [dict get $refusals $name] >= 2)} {
          continue
        }
        if {[cell_setup_slack [lindex $item 0]] >= $::SWAP_SETUP_GUARD + $step} {
          lappend batch $name
        }
      }
      if {[llength $batch] == 0} {
        continue
      }
      lassign [swap_round $batch $before_setup $before_hold $scenes] kept undone
      foreach name $kept {
        dict set swap_kept $name 1
      }
      foreach name $undone {
        dict incr refusals $name
      }
      incr added [llength $kept]
      puts "vt swap: pass $pass, cells $step ps or more over the guard: [llength $batch] swapped,\
        [llength $undone] undone, [dict size $swap_kept] kept in all"
    }
    if {$added == 0} {
      break
    }
  }
  return [dict size $refusals]
}

# Setup and hold per endpoint within a window of the guard and floor, before and after
proc endpoint_report {path before_setup before_hold scenes} {
  set file [open $path w]
  puts $file "scene\tcheck\tendpoint\tbefore_ps\tafter_ps"
  set setup_window [expr {$::SWAP_SETUP_GUARD + $::SWAP_REPORT_WINDOW}]
  set hold_window [expr {$::SWAP_HOLD_FLOOR + $::SWAP_REPORT_WINDOW}]
  foreach {check before after} [list \
      setup $before_setup [endpoint_slacks [setup_scenes $scenes] max $setup_window] \
      hold $before_hold [endpoint_slacks [dict keys $scenes] min $hold_window]] {
    foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
      set values {}
      foreach table [list $before $after] {
        if {[dict exists $table $key]} {
          lappend values [format %.2f [lindex [dict get $table $key] 0]]
        } else {
          lappend values -
        }
      }
      puts $file [join [list [dict get $scenes [lindex $key 0]] $check [lindex $key 1] {*}$values] \t]
    }
  }
  close $file
}

# IMPLANT RUNS
# The final stage fills each gap with the flavour of the cell on its left (seen in every
# filled row of the routed lane), so a gap widens its left neighbour's run. Returns the
# cells at each end of every low-Vt run narrower than the implant width, gaps counted so.
proc narrow_implant_runs {min_width} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set limit [expr {round($min_width * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set narrow {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    set row_end [[$row getBBox] xMax]
    if {![dict exists $rows $y]} {
      continue
    }
    set row_start [[$row getBBox] xMin]
    set cells [lsort -integer -index 0 [lmap item [dict get $rows $y] \
      {expr {[lindex $item 0] >= $row_start && [lindex $item 0] < $row_end ? $item : [continue]}}]]
    set run_start ""
    set run_cells {}
    set previous ""
    foreach item [concat $cells [list [list $row_end $row_end ""]]] {
      lassign $item x0 x1 inst
      set low [expr {$inst ne "" && [regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]}]
      if {$low && $run_start eq ""} {
        set run_start $x0
        set run_cells [list $previous $inst]
      } elseif {$low} {
        lappend run_cells $inst
      } elseif {$run_start ne ""} {
        if {$x0 - $run_start < $limit} {
          lappend narrow [list {*}$run_cells $inst]
        }
        set run_start ""
      }
      set previous $inst
    }
  }
  return $narrow
}

# LEAKAGE
# Standard cells alone, in uW, at one scene
proc cell_leakage {scene} {
  set total 0.0
  set sta_scene [get_scenes $scene]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
      set total [expr {$total + [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $sta_scene] 2]}]
    }
  }
  expr {$total * 1e6}
}

proc low_vt_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
