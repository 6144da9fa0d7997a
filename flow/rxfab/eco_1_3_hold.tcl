source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
source $::env(FLOW_DIR)/common/scan_cells.tcl
source $::env(FLOW_DIR)/common/netlist_query.tcl
source $::env(FLOW_DIR)/common/place_reports.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
source $::env(FLOW_DIR)/common/eco_spares.tcl
source $::env(FLOW_DIR)/common/eco_timing.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_def_stage.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/timing_setup.tcl
set_propagated_clock [all_clocks]
set metrics_file [open $::env(REPORTS_DIR)/5_hold.tsv w]
set block [ord::get_db_block]
set changed_nets [dict create]

# HOLD OF THE NEW PATHS
# Sign-off read release 1.1's new pclk path 3.7 ps under the router, so each endpoint of
# the change is held to 13 ps at the router's extraction. A short endpoint gets spare
# delay cells in front of it, the largest free kind nearest to it first. The new wires
# are not extracted until the next route, which only adds delay.
set HOLD_TARGET 13.0            ;# ps
set SETUP_ROOM 60.0             ;# ps of setup slack that a delay cell may take
# Delay of each kind at FF with a light load, smallest first, to pick the smallest cell
# that covers a shortfall: one HB4 added 74 ps to the first endpoint that took one.
set DELAY_KINDS {hb1 20.0 hb2 35.0 hb3 50.0 hb4 74.0}
set MAX_DELAY_CELLS 8           ;# a chain at one endpoint

set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(RESULTS_DIR)/5_hold_before.spef
eco_scenes_setup $::env(RESULTS_DIR)/5_hold_before.spef
set endpoints [read_lines $::env(ECO_ENDPOINTS)]
set spare_pool [free_spares]
set free_before $spare_pool
proc free_spare_count {pool} {
  set count 0
  foreach kind {hb1 hb2 hb3 hb4} {
    if {[dict exists $pool $kind]} {
      incr count [llength [dict get $pool $kind]]
    }
  }
  return $count
}

# Delay spares in front of a pin until it holds the target: a row of the report
proc hold_repair {pin} {
  global HOLD_TARGET SETUP_ROOM DELAY_KINDS MAX_DELAY_CELLS spare_pool
  set hold [pin_slack $pin min]
  set setup [pin_slack $pin max]
  set hold_before $hold
  set setup_before $setup
  set cells {}
  while {$hold ne "" && $hold < $HOLD_TARGET && [llength $cells] < $MAX_DELAY_CELLS} {
    if {$setup eq "" || $setup < $SETUP_ROOM} {
      puts "eco hold: $pin short by [format %.1f [expr {$HOLD_TARGET - $hold}]] ps with setup [ps $setup] ps"
      break
    }
    set slash [string last / $pin]
    set iterm [find_iterm [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
    lassign [iterm_point $iterm] x y
    set shortfall [expr {$HOLD_TARGET - $hold}]
    set chosen ""
    foreach {kind delay} $DELAY_KINDS {
      if {[dict exists $spare_pool $kind] && [llength [dict get $spare_pool $kind]] > 0} {
        set chosen $kind
        if {$delay >= $shortfall} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      error "eco hold: no spare delay cell left for $pin"
    }
    set spare [lindex [take_spare $chosen $x $y] 0]
    release_spare $spare
    set net [$iterm getNet]
    set delayed [eco_net "[$net getName]_delay[llength $cells]"]
    move_iterm [$spare findITerm A] $net
    move_iterm [$spare findITerm Y] $delayed
    move_iterm $iterm $delayed
    $spare setDoNotTouch 1
    lappend cells [$spare getName]
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    puts "eco hold: $pin [ps $hold] ps after [$spare getName]"
  }
  return [list $pin [ps $hold_before] [ps $setup_before] [join $cells ,] [ps $hold] [ps $setup]]
}

set report [open $::env(REPORTS_DIR)/5_hold_endpoints.tsv w]
puts $report "endpoint\tkind\thold_before_ps\tsetup_before_ps\tdelay_cells\thold_after_ps\tsetup_after_ps"
foreach pin $endpoints {
  puts $report [join [linsert [hold_repair $pin] 1 new] \t]
}

# An unchanged endpoint that the change took under EXISTING_HOLD_FLOOR, as a register on a
# clock net that now has a longer branch, is held the same way. Release 1.2's worst hold
# at the router was 8.76 ps.
set EXISTING_HOLD_FLOOR 8.0     ;# ps
set existing [dict create]
foreach scene [dict keys $eco_scenes] {
  foreach path [find_timing_paths -scenes [get_scenes $scene] -path_delay min -slack_max $EXISTING_HOLD_FLOOR \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $endpoints} {
      dict set existing $pin 1
    }
  }
}
foreach pin [lsort [dict keys $existing]] {
  puts $report [join [linsert [hold_repair $pin] 1 unchanged] \t]
}
metric unchanged_endpoints_repaired [dict size $existing]
close $report
metric delay_cells [expr {[free_spare_count $free_before] - [free_spare_count $spare_pool]}]
dict for {key slacks} [scene_worst] {
  metric "worst_setup_hold:$key" [join $slacks /]
}

set top_layer M6
set file [open $::env(ECO_TOP_LAYER)]
set top_layer [string trim [read $file]]
close $file
set on_m7 [nets_on_layer [dict values $changed_nets] M7]
if {[llength $on_m7] > 0} {
  set top_layer M7
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $::env(RESULTS_DIR)/5_hold_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $file $name
}
close $file
set file [open $::env(RESULTS_DIR)/5_hold_top_layer.txt w]
puts $file $top_layer
close $file
write_def $::env(RESULTS_DIR)/5_hold.def
close $metrics_file
