source $::env(FLOW_DIR)/common/settings.tcl
set_thread_count $::env(IR_THREADS)
set out_dir $::env(IR_OUT_DIR)
set nets $::env(IR_NETS)

# DESIGN
if {[info exists ::env(IR_DB)]} {
  read_db $::env(IR_DB)
} else {
  read_lef $TECH_LEF
  set block_lefs [expr {[info exists ::env(IR_BLOCK_LEF_FILES)] ? $::env(IR_BLOCK_LEF_FILES) : ""}]
  foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES $block_lefs] {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# LAYER RESISTANCE
# The technology LEF holds no resistance. set_layer_rc turns the platform's values into ohms a
# square and a cut, but needs Liberty's units, and with Liberty loaded the solver takes cell
# power from timing instead of set_pdnsim_inst_power. This session only writes the values.
if {$::env(IR_STEP) eq "resistance"} {
  read_liberty [lindex [kit_lib_files TT] 0]
  source $SET_RC_TCL
  set_layer_rc -layer M8 -resistance $::env(IR_M8_RESISTANCE)
  set_layer_rc -layer M9 -resistance $::env(IR_M9_RESISTANCE)
  set table [open $::env(IR_RESISTANCE_FILE) w]
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      puts $table [format "%s\t%s\t%.6g" [$layer getName] [$layer getType] [$layer getResistance]]
    }
  }
  close $table
  exit 0
}

set table [open $::env(IR_RESISTANCE_FILE)]
foreach line [split [string trim [read $table]] "\n"] {
  lassign [split $line "\t"] name type value
  [$tech findLayer $name] setResistance $value
}
close $table

# Every layer that carries a supply shape, and every cut between them, must have a
# resistance, or the solver takes it as a short.
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ir_map error: no supply net $net_name"
    exit 1
  }
  set levels {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  set levels [lsort -integer -unique $levels]
  for {set level [lindex $levels 0]} {$level <= [lindex $levels end]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layers [list $layer]
    if {$level < [lindex $levels end]} {
      lappend layers [$layer getUpperLayer]
    }
    foreach layer $layers {
      if {[$layer getResistance] <= 0} {
        puts "ir_map error: [$layer getName] has no resistance, and $net_name uses it"
        exit 1
      }
    }
  }
}

# SOURCES
# A net is fed either over its block pins on their highest layer, or over pads: every
# piece of the net's strap on the pad's layer that lies under the pad square. Each feed
# becomes the only block pin of the net, which the solver takes as its source.
proc replace_pins {net boxes} {
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
}

foreach net_name $nets {
  set net [$block findNet $net_name]
  set feeds {}
  if {$::env(IR_SOURCES) eq "pins"} {
    set shapes {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $shapes] == 0} {
      puts "ir_map error: $net_name has no block pin"
      exit 1
    }
    set top_level 0
    foreach shape $shapes {
      set top_level [expr {max($top_level, [[lindex $shape 0] getRoutingLevel])}]
    }
    foreach shape $shapes {
      if {[[lindex $shape 0] getRoutingLevel] == $top_level} {
        lappend feeds $shape
      }
    }
    set described "[llength $feeds] pin shapes on [[$tech findRoutingLayer $top_level] getName]"
  } else {
    set pads [open $::env(IR_PADS_FILE)]
    gets $pads
    set half [expr {round($::env(IR_PAD_SIZE) * $dbu / 2.0)}]
    set count 0
    while {[gets $pads line] >= 0} {
      lassign [split $line "\t"] pad_net layer_name x y
      if {$pad_net ne $net_name} {
        continue
      }
      incr count
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        puts "ir_map error: no layer $layer_name for the $net_name pad at ($x, $y)"
        exit 1
      }
      set cx [expr {round($x * $dbu)}]
      set cy [expr {round($y * $dbu)}]
      set covered 0
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          set x0 [expr {max([$box xMin], $cx - $half)}]
          set y0 [expr {max([$box yMin], $cy - $half)}]
          set x1 [expr {min([$box xMax], $cx + $half)}]
          set y1 [expr {min([$box yMax], $cy + $half)}]
          if {$x0 < $x1 && $y0 < $y1} {
            lappend feeds [list $layer $x0 $y0 $x1 $y1]
            set covered 1
          }
        }
      }
      if {!$covered} {
        puts "ir_map error: the $net_name pad at ($x, $y) covers no $layer_name strap of $net_name"
        exit 1
      }
    }
    close $pads
    if {$count == 0} {
      puts "ir_map error: no $net_name pad"
      exit 1
    }
    set described "$count pads of $::env(IR_PAD_SIZE) um over [llength $feeds] strap pieces"
  }
  replace_pins $net $feeds
  puts "ir_map feeds $net_name: $described"
}

# INSTANCE POWER
# Names in the power report carry no escapes; the database escapes bus brackets.
set powers [dict create]
set cells [dict create]
set report [open $::env(IR_POWER_FILE)]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line "\t"] name cell power
  dict set powers $name $power
  dict set cells $name $cell
}
close $report

set instances 0
set missing {}
set other_cell {}
set matched [dict create]
foreach inst [$block getInsts] {
  incr instances
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $powers $name]} {
    lappend missing $name
    continue
  }
  dict set matched $name 1
  if {[dict get $cells $name] ne [[$inst getMaster] getName]} {
    lappend other_cell "$name ([dict get $cells $name] in the report, [[$inst getMaster] getName] placed)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
}
set unplaced {}
foreach name [dict keys $powers] {
  if {![dict exists $matched $name]} {
    lappend unplaced $name
  }
}
puts "ir_map instances [$block getName]: $instances placed, [dict size $powers] in the power report"
set faults {}
if {[llength $missing] > 0} {
  lappend faults "misses [llength $missing] of $instances instances (first: [lrange $missing 0 2])"
}
if {[llength $unplaced] > 0} {
  lappend faults "names [llength $unplaced] that are not placed (first: [lrange $unplaced 0 2])"
}
if {[llength $other_cell] > 0} {
  lappend faults "gives another cell for [llength $other_cell] (first: [lindex $other_cell 0])"
}
if {[llength $faults] > 0} {
  puts "ir_map error: the power report [join $faults {, }]"
  exit 1
}

# ANALYSIS
foreach net_name $nets {
  set voltage [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? 0.0 : $::env(IR_SUPPLY_V)}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
    -error_file $out_dir/$net_name.errors.rpt
  write_pg_spice -net $net_name $out_dir/$net_name.sp
  puts "ir_map solved $net_name"
}
