# TEST CONTROL TREES
# scan_en and scan_mode reach thousands of pins, so each is buffered as a tree with at
# most SCAN_TREE_FANOUT loads a buffer ("Boundary Scan Design and Verification Flow Using
# Buffer Chain Method", section II, buffers on long test-control nets). A partition pin
# gets a branch of its own.

# Splits {object x y} items at the median of the longer side until each part is small enough.
proc split_by_location {items fanout} {
  if {[llength $items] == 0} {
    return {}
  }
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_location [lrange $sorted $half end] $fanout]
}

proc centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

# Drives each group of loads ({iterm x y}) from a new buffer, and returns the buffers' inputs.
proc buffer_groups {name level groups} {
  global SCAN_BUFFER_CELL scan_tree_buffers
  set inputs {}
  set i 0
  foreach group $groups {
    lassign [centroid $group] x y
    set buffer [new_inst $SCAN_BUFFER_CELL "${name}_tree_${level}_$i" $x $y]
    set net [new_net "${name}_tree_${level}_$i"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend scan_tree_buffers $buffer
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr i
  }
  return $inputs
}

proc build_scan_tree {port_name fanout} {
  set root [[[ord::get_db_block] findBTerm $port_name] getNet]
  if {$root eq "NULL"} {
    return 0
  }
  build_net_tree $root $port_name $fanout
}

# The same for a net inside the design, such as an inverted copy of a static control.
proc build_net_tree {root name fanout} {
  global scan_tree_buffers
  set scan_tree_buffers {}
  set cells {}
  set partitions {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_center $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partitions [list [list $iterm $x $y]]
    } else {
      lappend cells [list $iterm $x $y]
    }
  }
  set level 0
  set loads [concat [buffer_groups $name b $partitions] \
    [buffer_groups $name $level [split_by_location $cells $fanout]]]
  while {[llength $loads] > $fanout} {
    incr level
    set loads [buffer_groups $name $level [split_by_location $loads $fanout]]
  }
  foreach item $loads {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root
  }

  # Kept from here on, so that placement and repair leave the tree as built
  foreach buffer $scan_tree_buffers {
    $buffer setDoNotTouch 1
  }
  return [llength $loads]
}

# Nets behind a port through inverters and buffers that drive more than fanout loads.
proc wide_nets_behind {port_name fanout} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend next $output
        if {[llength [$output getITerms]] - 1 > $fanout} {
          lappend found $output
        }
      }
    }
    set nets $next
  }
  return $found
}
