# Spare cells for metal-only changes. Each island spare gets a tie cell of its own that
# holds every input low. The flops stay free of dont_touch, because the tree builder stops
# on a kept flop. Every other spare, and every tie with its net, is kept from repair, which
# would otherwise give each tied pin a tie cell of its own.

proc spare_is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL"}
}

proc spare_tie_inputs {spare x y} {
  set block [ord::get_db_block]
  set name "[$spare getName]_tie"
  set tie [new_inst $::SPARE_TIE_CELL $name $x $y]
  set net [new_net $name]
  [$tie findITerm L] connect $net
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return $tie
}

# A tie cell among the spares (an island's TIEHI or TIELO, a revision spare) drives a net
# of its own with no load. Sign-off's frozen check takes a cell without connections in the
# reference layout for one that is absent there, so a later metal-only change could not
# connect an unconnected tie without counting an added cell.
proc spare_output_net {spare} {
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      set net [new_net "[$spare getName]_net"]
      $iterm connect $net
      $net setDoNotTouch 1
    }
  }
}

# Spare ties whose output has no net, for the stages that write the layout
proc spare_ties_without_net {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]
      }
    }
  }
  return $open
}

# Area of the islands with their tie cells, for the floorplan's utilization
proc spare_area {islands} {
  set db [ord::get_db]
  set area 0.0
  dict for {island mix} $islands {
    dict for {kind count} $mix {
      set master [$db findMaster [dict get $::SPARE_MASTERS $kind]]
      set tied 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          set tied 1
        }
      }
      set tie_area [expr {$tied ? [master_area [$db findMaster $::SPARE_TIE_CELL]] : 0.0}]
      set area [expr {$area + $count * ([master_area $master] + $tie_area)}]
    }
  }
  return $area
}

# Cells of an island in rows of ISLAND_ROW_WIDTH around (x, y), each spare followed by its
# tie. The legalizer then moves them into free sites nearby.
proc place_spare_island {island x y} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set mix [dict get $::SPARE_ISLANDS $island]
  set masters {}
  dict for {kind count} $mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend masters [list $kind $n [dict get $::SPARE_MASTERS $kind]]
    }
  }
  set tie_width [expr {[[[ord::get_db] findMaster $::SPARE_TIE_CELL] getWidth] / double($dbu)}]
  set left [expr {$x - $::SPARE_ISLAND_ROW_WIDTH / 2.0}]
  set cursor $left
  set row_y $y
  set count 0
  foreach item $masters {
    lassign $item kind n master_name
    set master [[ord::get_db] findMaster $master_name]
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$cursor + $width + $tie_width > $left + $::SPARE_ISLAND_ROW_WIDTH && $cursor > $left} {
      set cursor $left
      set row_y [expr {$row_y - $::ROW_HEIGHT}]
    }
    set spare [new_inst $master_name "spare_${island}_${kind}_$n" $cursor $row_y]
    set cursor [expr {$cursor + $width}]
    if {[llength [lmap iterm [$spare getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 0} {
      spare_tie_inputs $spare $cursor $row_y
      set cursor [expr {$cursor + $tie_width}]
    }
    if {[string match TIE* $master_name]} {
      spare_output_net $spare
    }
    if {![spare_is_flop $master]} {
      $spare setDoNotTouch 1
    }
    incr count
  }
  puts "spares: island $island, $count cells at ([format %.1f $x], [format %.1f $y])"
  metric "spare_cells:$island" $count
  return $count
}

# The island table: planned count of each kind, and what the layout holds.
proc spare_report {report} {
  set file [open $report w]
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} {
      dict incr found "$island $kind"
    }
  }
  puts $file "island\tkind\tplanned\tplaced"
  dict for {island mix} $::SPARE_ISLANDS {
    dict for {kind count} $mix {
      set placed [expr {[dict exists $found "$island $kind"] ? [dict get $found "$island $kind"] : 0}]
      puts $file "$island\t$kind\t$count\t$placed"
      if {$placed < $count} {
        close $file
        error "spares: island $island holds $placed $kind, $count planned"
      }
    }
  }
  if {[info exists ::SPARE_REVISION_BITS]} {
    set placed 0
    foreach inst [$block getInsts] {
      if {[string match spare_revision_* [$inst getName]]} {
        incr placed
      }
    }
    puts $file "revision\ttie\t$::SPARE_REVISION_BITS\t$placed"
    if {$placed < $::SPARE_REVISION_BITS} {
      close $file
      error "spares: $placed revision spares, $::SPARE_REVISION_BITS planned"
    }
  }
  close $file
  spare_tie_net_check
}

proc spare_tie_net_check {} {
  set open [spare_ties_without_net]
  if {[llength $open] > 0} {
    error "spares: [llength $open] spare ties drive no net: [lrange $open 0 3]"
  }
}
