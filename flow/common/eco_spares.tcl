# SPARE CELLS IN A METAL-ONLY CHANGE
# A spare is free while every input is on its own tie net. Using one cuts its inputs from
# that net; the cell itself stays where it is.

# Database names keep the brackets of a register's name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc iterm_point {iterm} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc spare_tie_net {spare} {
  set nets {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
    return ""
  }
  set net [lindex $nets 0]
  set driver [net_driver $net]
  if {[llength $driver] != 1 || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return $net
}

# Free spares of each kind: {kind {inst ...}}
proc free_spares {} {
  set pool [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} {
      continue
    }
    if {$island eq "revision" || $kind in {tiehi tielo}} {
      continue
    }
    if {[spare_tie_net $inst] ne ""} {
      dict lappend pool $kind $inst
    }
  }
  return $pool
}

# The free spare of a kind nearest to (x, y), taken from the pool
proc take_spare {kind x y} {
  global spare_pool
  if {![dict exists $spare_pool $kind] || [llength [dict get $spare_pool $kind]] == 0} {
    error "eco: no free spare of kind $kind left"
  }
  set best ""
  set best_distance 0.0
  foreach inst [dict get $spare_pool $kind] {
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set spare_pool $kind [lsearch -all -inline -not -exact [dict get $spare_pool $kind] $best]
  return [list $best $best_distance]
}

# Every net that the change connects or cuts loses its wires and is routed again.
proc touch_net {net} {
  global changed_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set changed_nets [$net getName] $net
  }
}

# Cuts a spare's inputs from its tie; the tie keeps its cell and net.
proc release_spare {spare} {
  set tie_net [spare_tie_net $spare]
  if {$tie_net eq ""} {
    error "eco: spare [$spare getName] is not free"
  }
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  touch_net $tie_net
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

# Moves a pin from its net to another; both nets change.
proc move_iterm {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch_net $old
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  touch_net $net
  $inst setDoNotTouch $kept
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Nets that the change must cut and that run on a layer: {net ...}
proc nets_on_layer {nets layer_name} {
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        lappend found [$net getName]
        break
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && ([[$via getTopLayer] getName] eq $layer_name || [[$via getBottomLayer] getName] eq $layer_name)} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  return $found
}

# The head of the hold chain in front of a pin: the input of the first single-load delay
# cell or buffer of the chain that ends at the pin, or the pin itself.
proc hold_chain_head {iterm} {
  set head $iterm
  while {1} {
    set net [$head getNet]
    set driver [net_driver $net]
    if {[llength $driver] != 1 || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]] || ![string match hold* [$inst getName]]} {
      break
    }
    set head [$inst findITerm A]
  }
  return $head
}
