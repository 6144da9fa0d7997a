# The output that drives a net: an instance pin, "port NAME" for an input port, or "".
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return ""
}

proc is_register_master {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}
}

# Clock port that a clock pin's net comes from, and whether the clock arrives inverted.
# Buffers, inverters, clock gates (by their CLK input) and muxes are passed. Where
# several clock ports meet, as at the macro write clock mux, the one listed first in
# the domain list wins.
proc clock_trace {net domains {depth 0}} {
  global clock_trace_memo
  if {$net eq "NULL" || $depth > 40} {
    return {"" 0}
  }
  set key [$net getName]
  if {[info exists clock_trace_memo($key)]} {
    return $clock_trace_memo($key)
  }
  set trace {"" 0}
  set driver [net_driver $net]
  if {[llength $driver] == 2 && [lindex $driver 0] eq "port"} {
    set trace [list [lindex $driver 1] 0]
  } elseif {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
      set trace [clock_trace [[$inst findITerm CLK] getNet] $domains [expr {$depth + 1}]]
    } elseif {![is_register_master $master] && ![$master isBlock]} {
      set inverting [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)} $name]
      set found [dict create]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [clock_trace [$iterm getNet] $domains [expr {$depth + 1}]] root inverted
          if {$root ne "" && ![dict exists $found $root]} {
            dict set found $root [expr {$inverted ^ $inverting}]
          }
        }
      }
      foreach domain $domains {
        if {[dict exists $found $domain]} {
          set trace [list $domain [dict get $found $domain]]
          break
        }
      }
    }
  }
  if {[lsearch -exact $domains [lindex $trace 0]] < 0} {
    set trace {"" 0}
  }
  set clock_trace_memo($key) $trace
  return $trace
}

proc clock_root {net domains} {
  lindex [clock_trace $net $domains] 0
}

# A flop that takes data on the falling edge of its clock port, by its cell or by an
# inverted clock.
proc falls_on_clock {inst domains} {
  set inverted [lindex [clock_trace [[$inst findITerm CLK] getNet] $domains] 1]
  expr {[is_falling_edge [[$inst getMaster] getName]] ^ $inverted}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db] getDbuPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A synchroniser's first stage: by the name that the synchroniser wrapper gives it, or
# by a register of another clock that drives its D input through buffers alone.
proc synchroniser_first_stage {inst domain domains} {
  global SYNC_FIRST_PATTERN
  if {[string match $SYNC_FIRST_PATTERN [$inst getName]]} {
    return 1
  }
  set source [source_register [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  set root [clock_root [[$source findITerm CLK] getNet] $domains]
  expr {$root ne "" && $root ne $domain}
}

# The register behind a net, through buffers and inverters only, or "".
proc source_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $driver] == 2} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register_master [$inst getMaster]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# HOLD CELLS BY CAPTURE CLOCK
# Each hold cell (hold* from repair, *_hold_delay* from the flow's own chains) is counted
# under the clocks of the registers that its output reaches through logic: "pclk",
# "core_clk", "core_clk+pclk", and "block" or "port" where a hard block's pin or an output
# port is reached.
proc hold_sink_classes {net domains {depth 0}} {
  global hold_sink_memo
  if {$net eq "NULL" || $depth > 60} {
    return {}
  }
  set key [$net getName]
  if {[info exists hold_sink_memo($key)]} {
    return $hold_sink_memo($key)
  }
  set hold_sink_memo($key) {}
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend classes block
    } elseif {[is_register_master $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set root [clock_root [[$inst findITerm CLK] getNet] $domains]
        lappend classes [expr {$root eq "" ? "unclocked" : $root}]
      }
    } elseif {![regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend classes {*}[hold_sink_classes [$output getNet] $domains [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes port
    }
  }
  set classes [lsort -unique $classes]
  set hold_sink_memo($key) $classes
  return $classes
}

proc hold_cell_report {domains} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] && ![string match *_hold_delay* [$inst getName]]} {
      continue
    }
    incr total
    set output [$inst findITerm Y]
    set classes [hold_sink_classes [$output getNet] $domains]
    set rx [lsearch -all -inline -glob $classes rx_clk*]
    set classes [lsearch -all -inline -not -glob $classes rx_clk*]
    if {[llength $rx] > 0} {
      lappend classes rx_clk
    }
    set key [expr {[llength $classes] == 0 ? "none" : [join $classes +]}]
    dict incr counts $key
  }
  metric hold_cells $total
  foreach key [lsort [dict keys $counts]] {
    metric hold_cells:$key [dict get $counts $key]
  }
}

# Cells that repair puts between a PHY input buffer and its lane pin join the buffers'
# fence. No rows lie beside or over the lanes, so the legalizer would otherwise carry them
# into the band, 80 um away, and the input's wire over the lane.
proc fence_phy_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup phy_strip]
  if {$group eq "NULL"} {
    return 0
  }
  set fenced 0
  foreach inst [$block getInsts] {
    if {![string match phy_input_buffer_* [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isBlock] || [$load getGroup] ne "NULL"
            || ![regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
          continue
        }
        $group addInst $load
        incr fenced
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $fenced
}
