source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set block [ord::get_db_block]
set metrics_file [open $::env(REPORTS_DIR)/spare_tie_trial.tsv w]

# A metal-only change of the revision byte on a copy of the routed top. Bit 0's read
# input moves to its spare revision tie, which holds the other value, as the next revision
# (0x04 to 0x05) would take it.
set TRIAL_BIT 0

proc tie_output {inst} {
  lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

proc tie_value {inst} {
  expr {[string match TIEHI* [[$inst getMaster] getName]] ? 1 : 0}
}

# REVISION TIES
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp $REVISION_TIE_PATTERN [$inst getName]] && [regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set revision_ties $bit $inst
  }
}
if {[dict size $revision_ties] != $SPARE_REVISION_BITS} {
  error "trial: [dict size $revision_ties] revision ties, $SPARE_REVISION_BITS expected"
}

# The byte as the read logic sees it: each bit's value is that of the tie that drives the
# inputs first found on its revision tie's net.
proc revision_byte {loads_by_bit} {
  set byte 0
  dict for {bit loads} $loads_by_bit {
    set driver [lindex [lmap iterm [[[lindex $loads 0] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set byte [expr {$byte | ([tie_value $driver] << $bit)}]
  }
  return $byte
}
set loads_by_bit [dict create]
dict for {bit tie} $revision_ties {
  set loads [lmap iterm [[[tie_output $tie] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    error "trial: revision tie [$tie getName] drives nothing"
  }
  dict set loads_by_bit $bit $loads
}
set before [revision_byte $loads_by_bit]

set tie [dict get $revision_ties $TRIAL_BIT]
set spare [$block findInst spare_revision_$TRIAL_BIT]
if {$spare eq "NULL"} {
  error "trial: no spare_revision_$TRIAL_BIT"
}
if {[tie_value $spare] == [tie_value $tie]} {
  error "trial: spare_revision_$TRIAL_BIT holds the same value as [$tie getName]"
}
set old_net [[tie_output $tie] getNet]
set new_net [[tie_output $spare] getNet]
if {$new_net eq "NULL"} {
  error "trial: spare_revision_$TRIAL_BIT drives no net, so connecting it would add a cell in the frozen check"
}
set new_loads_before [llength [lmap iterm [$new_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
if {$new_loads_before > 0} {
  error "trial: spare_revision_$TRIAL_BIT already drives $new_loads_before inputs"
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# MOVE
# The change's guides stay below M7, so that M7 keeps the routed top's wiring as the grid's
# layers do. The detailed router still gets M7, because it routes anew every net that has
# wire above its own top layer.
set TRIAL_TOP_LAYER M6
set_routing_layers -signal $MIN_ROUTING_LAYER-$TRIAL_TOP_LAYER
global_route -start_incremental

# The flow keeps the tie nets and cells from repair, which also bars a new connection, so
# that mark is lifted while the pins move.
set moved_loads [dict get $loads_by_bit $TRIAL_BIT]
foreach iterm $moved_loads {
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$old_net isDoNotTouch] [$new_net isDoNotTouch]]
  $inst setDoNotTouch 0
  $old_net setDoNotTouch 0
  $new_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  $inst setDoNotTouch [lindex $kept 0]
  $old_net setDoNotTouch [lindex $kept 1]
  $new_net setDoNotTouch [lindex $kept 2]
}
foreach net [list $old_net $new_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# INCREMENTAL ROUTE
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $::env(REPORTS_DIR)/spare_tie_trial_drc.rpt -verbose 1
if {[$new_net getWire] eq "NULL"} {
  error "trial: [$new_net getName] has no wire after routing"
}

# CHECKS
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
set after [revision_byte $loads_by_bit]
metric trial_bit $TRIAL_BIT
metric trial_from "[$tie getName] ([[$tie getMaster] getName]), net [$old_net getName]"
metric trial_to "[$spare getName] ([[$spare getMaster] getName]), net [$new_net getName]"
metric trial_inputs_moved [join [lmap iterm $moved_loads {
  format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] ,]
metric revision_before [format 0x%02X $before]
metric revision_after [format 0x%02X $after]
metric cells_added $added
metric cells_moved_or_resized $changed
if {$added > 0 || $changed > 0} {
  error "trial: $added cells added, $changed moved or resized"
}
close $metrics_file

write_db $::env(RESULTS_DIR)/trial.odb
write_def $::env(RESULTS_DIR)/trial.def
write_verilog $::env(RESULTS_DIR)/trial.v
