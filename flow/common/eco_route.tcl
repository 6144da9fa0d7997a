source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
set_thread_count $::env(NUM_CORES)
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
set start [clock milliseconds]

# HELD WIRING
# The router would also move the wires of nets beside the changed ones, so in this scratch
# database every other routed net becomes special, its shapes special wires that no router
# moves. Only the changed nets' routing is taken from here into the change's DEF.
set file [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $changed] to route"

# A held net keeps its non-default spacing (the clock tree's double spacing), which the
# router reads from rules of routed nets only: a blockage around each of its wires, wider
# by the rule's spacing less the layer's, stands for it.
# Nets on critical paths are kept a further spacing away in the same way.
set critical [dict create]
if {[info exists ::env(ECO_CRITICAL_NETS)]} {
  set file [open $::env(ECO_CRITICAL_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    dict set critical $name 1
  }
  close $file
}
set blockages 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set is_critical [dict exists $critical [$net getName]]
  if {($rule eq "NULL" && !$is_critical) || ![$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      } else {
        set extra [$layer getSpacing]
      }
      if {$extra <= 0} {
        continue
      }
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
      incr blockages
    }
  }
}
puts "eco route: $blockages blockages keep held nets' non-default spacing and critical nets' double spacing"

# Keep-outs where an earlier round of this route broke a rule against a held net
set keepouts 0
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set file [open $::env(ECO_KEEPOUTS)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] layer_name x1 y1 x2 y2
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set margin [expr {[$layer getSpacing] + [$layer getWidth]}]
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]
    incr keepouts
  }
  close $file
}
puts "eco route: $keepouts keep-outs from earlier rounds"

# ROUTE
if {[dict size $changed] == 0} {
  write_def $::env(ECO_ROUTED_DEF)
  puts "eco route: nothing to route"
  return
}
set file [open $::env(ECO_TOP_LAYER)]
set top_layer [string trim [read $file]]
close $file
set_routing_layers -signal $MIN_ROUTING_LAYER-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set unrouted 0
dict for {name -} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco route: $name has no wire"
  }
}
if {$unrouted > 0} {
  error "eco route: $unrouted changed nets left unrouted"
}
write_def $::env(ECO_ROUTED_DEF)
puts "eco route: [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
