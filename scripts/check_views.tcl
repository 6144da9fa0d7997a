# Run by scripts/check_views in sta, from the project root, with HANDOFF, OUT, LEVEL, CORNER
# (SS, TT or FF), CHECK (design or model) and, for a design check, MODE.
# Prints PASS and FAIL lines and ends with DONE; any Tcl error fails the session.

set failures 0

proc result {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: $message\n"
  }
  return $text
}

proc warnings {text} {
  lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}
}

# {group slack} of the worst endpoint of each path group, from report_checks -format end
proc group_slacks {text} {
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(min|max)_delay/\S+ group (\S+)} $line -> side name]} {
      set group $side/$name
    } elseif {$group ne "" && ![dict exists $slacks $group]
              && [regexp {(-?\d+\.\d+) \((MET|VIOLATED)\)$} [string trim $line] -> slack]} {
      dict set slacks $group $slack
    }
  }
  return $slacks
}

proc path_count {side} {
  set text [captured [list report_checks -path_delay $side -group_path_count 1 -format end]]
  regexp -all -line {\((MET|VIOLATED)\)$} $text
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set dir $::env(HANDOFF)/$level
set tag $level/$corner

if {[catch {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source flow/common/settings.tcl

  if {$::env(CHECK) eq "design"} {
    set mode $::env(MODE)
    set tag $tag/$mode

    # LIBRARIES AND NETLIST
    # The kit's Liberty warns of its own tables; only what follows is judged. Physical
    # cells (fill, decap, tap) have no Liberty and stay black boxes.
    captured {
      foreach lib [concat [kit_lib_files $corner] $MACRO_LIB_FILES] {
        read_liberty $lib
      }
    }
    set block_libs {}
    if {$level eq "rxfab"} {
      lappend block_libs $::env(HANDOFF)/rxlane/rxlane_$role.lib
    }
    set text [captured {
      foreach lib $block_libs {
        read_liberty $lib
      }
      read_verilog $dir/$level.v
      link_design $level
    }]
    set unknown {}
    foreach line [warnings $text] {
      if {[regexp {module (\S+) not found} $line -> module] && [regexp {^(FILLER|DECAP|TAPCELL)} $module]} {
        continue
      }
      lappend unknown $line
    }
    result [expr {![llength $unknown]}] link/$tag \
      "[llength [get_cells *]] instances, block views {[lmap lib $block_libs {file tail $lib}]} [lrange $unknown 0 2]"

    # PARASITICS
    # An output left open (an adder's carry, say) has no net and no parasitics.
    set text [captured {
      read_spef $dir/$level.spef
      report_parasitic_annotation -report_unannotated
    }]
    set open 0
    set missing {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          incr open
        } else {
          lappend missing $name
        }
      }
    }
    set spef_warnings [warnings $text]
    result [expr {![llength $missing] && ![llength $spef_warnings] && [regexp {Found \d+ unannotated} $text]}] \
      spef/$tag "[llength $missing] loaded drivers without parasitics, $open open outputs [lrange $missing 0 2] [lrange $spef_warnings 0 2]"

    # CONSTRAINTS
    set text [captured {
      read_sdc $dir/${level}_$mode.sdc
    }]
    set sdc_warnings [warnings $text]
    result [expr {![llength $sdc_warnings] && [llength [all_clocks]] > 0}] sdc/$tag \
      "[llength [all_clocks]] clocks, [llength $sdc_warnings] warnings [lrange $sdc_warnings 0 2]"

    set setup [path_count max]
    set hold [path_count min]
    result [expr {$setup > 0 && $hold > 0}] paths/$tag "$setup setup and $hold hold path groups"
    puts "worst/$tag: [string trim [captured {report_worst_slack -max}]], [string trim [captured {report_worst_slack -min}]]"

    # The SDC session reported each group's worst endpoint from the committed SDC at SS, in
    # openroad. The resolved SDC must give the same slacks here.
    if {$corner eq "SS"} {
      set source_file [open $::env(HANDOFF)/reports/${level}_$mode.rpt]
      set source [group_slacks [read $source_file]]
      close $source_file
      set resolved [group_slacks [captured {report_checks -path_delay min_max -group_path_count 1 -format end}]]
      set largest 0.0
      set unmatched {}
      dict for {group slack} $source {
        if {![dict exists $resolved $group]} {
          lappend unmatched $group
        } else {
          set largest [expr {max($largest, abs($slack - [dict get $resolved $group]))}]
        }
      }
      set unmatched [concat $unmatched [lmap group [dict keys $resolved] {
        expr {[dict exists $source $group] ? [continue] : $group}
      }]]
      result [expr {[dict size $source] > 0 && ![llength $unmatched] && $largest <= 0.01}] resolved/$tag \
        "[dict size $source] path groups against the committed SDC, largest difference [format %.2f $largest] ps [lrange $unmatched 0 2]"
    }
  } else {
    # TIMING VIEW AS A CELL
    # A wrapper of the level's ports holds one instance of the view. The SDC's clocks are
    # created on the wrapper's ports, every other input and output gets a zero budget.
    set lib_file $dir/${level}_$role.lib
    set text [captured {
      read_liberty $lib_file
    }]
    set lib_warnings [warnings $text]
    set cells [get_lib_cells -quiet */$level]
    result [expr {![llength $lib_warnings] && [llength $cells] == 1}] liberty/$tag \
      "[file tail $lib_file], [llength $cells] cell $level [lrange $lib_warnings 0 2]"

    set names {}
    set ports [[lindex $cells 0] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend names [$port bus_name]
      }
    }
    $ports finish
    set pin_file [open $::env(OUT)/${level}_lib_pins_$corner.txt w]
    puts $pin_file [join [lsort [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]] "\n"]
    close $pin_file

    set text [captured {
      read_verilog $::env(OUT)/${level}_wrapper.v
      link_design ${level}_wrapper
    }]
    set link_warnings [warnings $text]
    result [expr {![llength $link_warnings]}] wrapper/$tag "[llength [get_ports *]] ports [lrange $link_warnings 0 2]"

    set clocks {}
    set sdc [open $dir/${level}_func.sdc]
    foreach line [split [read $sdc] "\n"] {
      if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
        create_clock -name $name -period $period [get_ports $name]
        lappend clocks $name
      }
    }
    close $sdc
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] "^([join $clocks |])$"]
    set_input_delay 0 -clock core_clk [get_ports $inputs]
    set_output_delay 0 -clock core_clk [all_outputs]
    set setup [path_count max]
    set hold [path_count min]
    result [expr {[llength $clocks] > 0 && $setup > 0 && $hold > 0}] model_paths/$tag \
      "[llength $clocks] clocks, $setup setup and $hold hold path groups"
  }
} message]} {
  result 0 session/$tag "can't run: $message"
}

puts "DONE $failures"
exit [expr {$failures ? 1 : 0}]
