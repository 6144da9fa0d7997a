# SCAN ORDER BY CLOCK LATENCY
# With the tree built, each run of flops of one clock between two chain elements of
# another kind is put in the hold-safe order of "Boundary Scan Design and Verification
# Flow Using Buffer Chain Method" (section II): falling clock latency from scan_in on,
# so that no flop shifts into one whose clock comes later. Latencies are taken in bins
# of SCAN_LATENCY_BIN, and within a bin the placement order stands, which keeps the
# links short. The edge groups of order_group are kept: rising-edge flops, then
# falling-edge flops, then one rising-edge flop that is no synchroniser's first stage.

# The scan input that a net feeds, through repair buffers and inverters: {kind iterm} or "".
# Reordering joins the flops directly and leaves those cells to the sweep.
proc scan_load {net {depth 0}} {
  if {$net eq "NULL" || $depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [is_scan_flop $master]} {
      return [list flop $iterm]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list latch $iterm]
    }
    if {$pin eq "A" && [string match scan_out_buffer_* [$inst getName]]} {
      return [list end $iterm]
    }
    if {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
      return [list block $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Elements of chain k from its scan_in port: {kind iterm} each, the end included.
proc chain_elements {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  while {1} {
    set load [scan_load $net]
    if {$load eq ""} {
      error "scan order: chain $index breaks after [llength $elements] elements"
    }
    lappend elements $load
    lassign $load kind iterm
    set inst [$iterm getInst]
    switch $kind {
      flop { set net [[$inst findITerm QN] getNet] }
      latch { set net [[$inst findITerm Q] getNet] }
      block {
        regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> segment
        set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
      }
      end { return $elements }
    }
  }
}

proc order_run {run domain domains} {
  global SCAN_LATENCY_BIN
  set rising {}
  set falling {}
  set position 0
  foreach iterm $run {
    set inst [$iterm getInst]
    set latency [clock_pin_latency [get_pins [$inst getName]/CLK] $domain]
    if {$latency eq ""} {
      set latency 0.0
    }
    set item [list $inst [expr {-int(floor($latency / $SCAN_LATENCY_BIN))}] [incr position] $latency]
    if {[falls_on_clock $inst $domains]} {
      lappend falling $item
    } else {
      lappend rising $item
    }
  }
  set rising [lsort -integer -index 1 [lsort -integer -index 2 $rising]]
  set falling [lsort -integer -index 1 [lsort -integer -index 2 $falling]]
  for {set i [expr {[llength $rising] - 1}]} {$i >= 0} {incr i -1} {
    if {![synchroniser_first_stage [lindex $rising $i 0] $domain $domains]} {
      break
    }
  }
  if {$i < 0} {
    error "scan order: a $domain run has no rising-edge flop to end on"
  }
  set last [lindex $rising $i]
  concat [lreplace $rising $i $i] $falling [list $last]
}

# A chain changes clock only at a lockup latch, so each run ends at a latch, a
# partition or the chain's output buffer.
proc reorder_chain {index domains} {
  set elements [chain_elements $index]
  set block [ord::get_db_block]
  set run_input [[$block findBTerm "scan_in\[$index\]"] getNet]
  set run {}
  set run_domain ""
  set moved 0
  foreach element $elements {
    lassign $element kind iterm
    set inst [$iterm getInst]
    if {$kind eq "flop"} {
      set domain [clock_root [[$inst findITerm CLK] getNet] $domains]
      if {[llength $run] > 0 && $domain ne $run_domain} {
        error "scan order: chain $index changes clock at [$inst getName] without a lockup latch"
      }
      lappend run $iterm
      set run_domain $domain
      continue
    }
    if {[llength $run] > 1} {
      set net $run_input
      foreach item [order_run $run $run_domain $domains] {
        set si [[lindex $item 0] findITerm SI]
        $si disconnect
        $si connect $net
        set net [[[lindex $item 0] findITerm QN] getNet]
      }
      # Latches and output buffers are dont_touch from the stitch on.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
      incr moved [llength $run]
    }
    set run {}
    switch $kind {
      latch { set run_input [[$inst findITerm Q] getNet] }
      block {
        regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> segment
        set run_input [[$inst findITerm "scan_out\[$segment\]"] getNet]
      }
    }
  }
  return $moved
}
