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

# SLEW
# A new branch on a net with a weak driver (a delay cell, a spare of single drive) can be
# long enough to break the slew limit at SS. Such a net gets a spare buffer halfway between
# its driver and the loads of the change, which it takes over: all loads on a net of the
# change, only the new ones on a tapped net.
set SLEW_TARGET 300.0           ;# ps, against the kit's 320 ps at SS
set MAX_SLEW_BUFFERS 10
set slew_file [open $::env(REPORTS_DIR)/5_hold_slew.tsv w]
puts $slew_file "net\tslew_before_ps\tspare\tslew_after_ps"
proc net_max_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set insert_nets [read_lines $::env(ECO_INSERT_NETS)]
set buffered 0
foreach name $insert_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [net_driver $net]] != 1} {
    continue
  }
  set slew [net_max_slew $net]
  if {$slew < $SLEW_TARGET} {
    continue
  }
  if {$buffered >= $MAX_SLEW_BUFFERS} {
    error "eco hold: more than $MAX_SLEW_BUFFERS nets over $SLEW_TARGET ps of slew"
  }
  set driver [net_driver $net]
  set new_net [string match spare_* [[$driver getInst] getName]]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ($new_net || [string match spare_* [[$iterm getInst] getName]]) ? $iterm : [continue]}
  }]
  lassign [iterm_point $driver] x0 y0
  set x [expr {([tcl::mathop::+ {*}[lmap iterm $loads {lindex [iterm_point $iterm] 0}]] / [llength $loads] + $x0) / 2.0}]
  set y [expr {([tcl::mathop::+ {*}[lmap iterm $loads {lindex [iterm_point $iterm] 1}]] / [llength $loads] + $y0) / 2.0}]
  set spare [lindex [take_spare buf $x $y] 0]
  release_spare $spare
  set branch [eco_net "[$net getName]_branch"]
  move_iterm [$spare findITerm A] $net
  move_iterm [$spare findITerm Y] $branch
  foreach iterm $loads {
    move_iterm $iterm $branch
  }
  $spare setDoNotTouch 1
  incr buffered
  puts $slew_file "[$net getName]\t[format %.1f $slew]\t[$spare getName]\t[format %.1f [expr {max([net_max_slew $net], [net_max_slew $branch])}]]"
}
close $slew_file
metric slew_buffers $buffered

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
