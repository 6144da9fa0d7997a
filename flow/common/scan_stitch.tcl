# SCAN CHAINS BY LOCATION
# Chains are ordered by placement here. The hold-safe order by falling clock latency
# ("Boundary Scan Design and Verification Flow Using Buffer Chain Method", section II)
# needs the clock tree, so it is left to the stage after it.

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set n 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr n]"
  }
  odb::dbNet_create $block $name
}

proc new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set base $name
  set n 0
  while {[$block findInst $name] ne "NULL"} {
    set name "${base}_[incr n]"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set dbu [[ord::get_db] getDbuPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_center {bterm} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc iterm_center {iterm} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Flops of one group, {inst x y} each, in a loop: down the west half, up the east half.
proc serpentine {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set by_x [lsort -real -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  concat $west $east
}

# Rising-edge flops first and falling-edge flops after them, by the edge of the clock
# port that they take, then one rising-edge flop last. Both ends of a segment are then
# rising-edge flops, as the scan ports' budgets of half a period assume, and a
# low-transparent lockup latch on the source's clock pin is hold-safe at every crossing.
# The rising-edge flop just ahead of the falling-edge group loses its captured value at
# the first shift edge. The last flop is never a synchroniser's first stage.
proc order_group {items domain domains} {
  set rising {}
  set falling {}
  foreach item $items {
    if {[falls_on_clock [lindex $item 0] $domains]} {
      lappend falling $item
    } else {
      lappend rising $item
    }
  }
  set rising [serpentine $rising]
  for {set i [expr {[llength $rising] - 1}]} {$i >= 0} {incr i -1} {
    if {![synchroniser_first_stage [lindex $rising $i 0] $domain $domains]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: a $domain segment has no rising-edge flop to end on"
  }
  set last [lindex $rising $i]
  concat [lreplace $rising $i $i] [serpentine $falling] [list $last]
}

# Output net of a chain element, made where the pin is free.
proc element_output {element} {
  lassign $element kind inst pin
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$kind eq "block" && $net ne "NULL"} {
    $iterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc element_input {element} {
  lassign $element kind inst pin
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  return $iterm
}

# Removes buffers, inverters and tie cells that drive nothing any more.
proc sweep_dangling {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
          }
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Connects one chain: a list of elements {flop INST QN DOMAIN} or {block INST SEGMENT DOMAIN}.
# A lockup latch on the source's clock goes wherever a chain crosses a partition edge
# or changes clock.
proc stitch_chain {index elements} {
  global LOCKUP_CELL SCAN_OUTPUT_BUFFER_CELL scan_lockups
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach element $elements {
    lassign $element kind inst segment domain
    if {$kind eq "flop"} {
      set in_pin [list flop $inst SI]
      set out_pin [list flop $inst QN]
    } else {
      set in_pin [list block $inst "scan_in\[$segment\]"]
      set out_pin [list block $inst "scan_out\[$segment\]"]
    }
    if {$previous ne ""} {
      lassign $previous previous_kind previous_inst previous_segment previous_domain
      if {$kind eq "block" || $previous_kind eq "block" || $domain ne $previous_domain} {
        if {$previous_kind eq "flop"} {
          set clock_net [[$previous_inst findITerm CLK] getNet]
        } else {
          set clock_net [[$previous_inst findITerm $previous_domain] getNet]
        }
        lassign [inst_center $inst] x y
        set latch [new_inst $LOCKUP_CELL "scan_lockup_${index}_[llength $scan_lockups]" $x $y]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock_net
        set net [new_net "[$latch getName]_q"]
        [$latch findITerm Q] connect $net
        lappend scan_lockups $latch
      }
    }
    [element_input $in_pin] connect $net
    set net [element_output $out_pin]
    set previous $element
  }

  # The port's old driver (a tie-off in the netlist) gives way to the chain.
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$index\]"]
    $scan_out connect $out_net
  }
  set old_driver [net_driver $out_net]
  if {$old_driver ne "" && [llength $old_driver] == 1} {
    $old_driver disconnect
  }
  lassign [bterm_center $scan_out] x y
  set buffer [new_inst $SCAN_OUTPUT_BUFFER_CELL "scan_out_buffer_$index" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setDoNotTouch 1
  foreach latch $scan_lockups {
    $latch setDoNotTouch 1
  }
}
