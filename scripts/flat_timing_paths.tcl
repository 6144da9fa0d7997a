# OUTPUT
proc section {title} {
  puts $::report "\n== $title"
}

proc record {args} {
  puts $::table [join $args \t]
}

proc ps {value} {
  format %.2f $value
}

proc with_report {command} {
  with_output_to_variable text {uplevel 1 $command}
  puts $::report [string trimright $text]
}

# INPUT CHECKS
proc def_components {file} {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
      close $channel
      return $count
    }
  }
  close $channel
  error "$file has no COMPONENTS section"
}

# A plain "set NAME VALUE" of a mode's constraints
proc sdc_setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $name (\\S+)\$" $text -> value]} {
    error "$file sets no $name"
  }
  return $value
}

# Drivers without parasitics by scope (top or a lane). A scope fails when more than 1% of
# its drivers are bare, as they are where a lane's parasitics were not read.
# A driver whose net reaches no input pin and no port carries no path, as on a spare cell's
# open output, so it needs no parasitics.
proc has_load {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net]] > 0} {
      return 1
    }
  }
  return 0
}

proc annotation_section {scopes} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $text -> total listing]} {
    error "no annotation summary in: $text"
  }
  set bare [dict create]
  foreach scope $scopes {
    dict set bare $scope 0
  }
  set listed 0
  set unloaded 0
  foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0 && ![has_load $pin]} {
      incr unloaded
      continue
    }
    dict incr bare [owner $name]
  }
  if {$listed != $total} {
    error "annotation report lists $listed of $total unannotated drivers"
  }
  # In the linked hierarchy the pattern * reaches every cell inside the lanes too.
  set cells [dict create]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {$name ni $scopes} {
      dict lappend cells [owner $name] $cell
    }
  }
  section "parasitics by scope"
  puts $::report "drivers of nets with no load, left out: $unloaded"
  puts $::report [format "%-9s %8s %8s %8s" scope drivers annotated bare]
  foreach scope $scopes {
    set drivers 0
    foreach pin [get_pins -quiet -of_objects [dict get $cells $scope] -filter "direction == output"] {
      if {[has_load $pin]} {
        incr drivers
      }
    }
    set annotated [expr {$drivers - [dict get $bare $scope]}]
    set label [expr {$scope eq "top" ? $::DESIGN_NAME : $scope}]
    puts $::report [format "%-9s %8d %8d %8d" $label $drivers $annotated [dict get $bare $scope]]
    record annotation $label $drivers $annotated
    if {$drivers == 0 || [dict get $bare $scope] > 0.01 * $drivers} {
      error "$label: only $annotated of $drivers drivers have parasitics"
    }
  }
}

# OWNERS AND CLASSES
# The lane that holds an instance or pin, or top
proc owner {name} {
  if {[regexp {^(u_lane_\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# Worst path of each end, as {end {slack startpoint endpoint}}. A path object lives only until
# the next search, and the pins of its points can read back wrong, so only its slack and end
# pins are kept.
proc worst_by_end {search} {
  set found [dict create]
  foreach path [find_timing_paths {*}$search] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
      dict set found $end [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  return $found
}

# Ends with a slack up to the limit, as {end slack class startpoint endpoint}, worst first.
# An end is "lane" when its worst path stays in one lane, "top" when it never enters a lane,
# and "edge" when it crosses a lane pin, so a path that leaves a lane and comes back is an
# edge path.
proc end_paths {delay slack_max boundary} {
  set search [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
  set worst [worst_by_end $search]
  set crossing [dict create]
  if {[llength $boundary]} {
    set crossing [worst_by_end [concat $search [list -through $boundary]]]
  }
  set ends {}
  dict for {end figures} $worst {
    lassign $figures slack start_pin end_pin
    set first [owner [get_full_name $start_pin]]
    if {$first ne [owner $end] || ([dict exists $crossing $end] && \
          [lindex [dict get $crossing $end] 0] <= $slack + 0.001)} {
      set class edge
    } else {
      set class [expr {$first eq "top" ? "top" : "lane"}]
    }
    lappend ends [list $end $slack $class $start_pin $end_pin]
  }
  lsort -real -index 1 $ends
}

# SETUP AND HOLD BY CLASS
# Each end counts once, in the class of its own worst path. Every check of the delay type
# counts: with setup go recovery, clock gating, output and max delay checks, with hold the
# early ones.
proc check_section {check delay boundary} {
  set classes {lane top edge}
  foreach class $classes {
    set tns($class) 0.0
    set failing($class) 0
  }
  set ends [end_paths $delay 0 $boundary]
  foreach end $ends {
    lassign $end name slack class
    if {$slack < 0} {
      set tns($class) [expr {$tns($class) + $slack}]
      incr failing($class)
    }
  }

  # The worst end of a class may meet timing, so the search widens until every class has one.
  foreach limit {0 50 200 1000 1e9} {
    if {$limit > 0} {
      set ends [end_paths $delay $limit $boundary]
    }
    foreach end $ends {
      set class [lindex $end 2]
      if {![info exists worst($class)]} {
        set worst($class) $end
      }
    }
    if {[array size worst] == [llength $classes]} {
      break
    }
  }

  section "$check by class"
  puts $::report [format "%-6s %10s %12s %8s  %s" class worst_ps total_ps failing "worst path"]
  foreach class $classes {
    if {![info exists worst($class)]} {
      error "$check: no timed path in class $class"
    }
    lassign $worst($class) name slack kind start_pin
    set start [get_full_name $start_pin]
    puts $::report [format "%-6s %10s %12s %8d  %s -> %s" $class [ps $slack] [ps $tns($class)] \
      $failing($class) $start $name]
    record $check $class [ps $slack] [ps $tns($class)] $failing($class) $start $name
  }
  foreach class $classes {
    lassign $worst($class) name slack kind start_pin end_pin
    section "$check worst $class path"
    with_report [list report_checks -path_delay $delay -from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 2]
  }
}

# BONDING LOOP
proc lane_pins {lane names} {
  get_pins [lmap name $names { string cat $lane / $name }]
}

proc loop_ends {lane} {
  get_cells [list $lane/u_fifo.rd_en* $lane/u_fifo.read_bin* $lane/u_fifo.read_gray*]
}

proc hold_buffer {name cell} {
  expr {[string match hold* [file tail $name]] || [string match HB* $cell]}
}

# Figures of one reported path: the time and cell at each pin of the data path, and the
# signed clock and check lines on either side of the data arrival
proc parse_path {text} {
  set pins {}
  set figures [dict create]
  set part launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)} $line -> delay time pin cell]} {
      if {$part eq "launch"} {
        lappend pins [list $pin $time $cell]
      }
    } elseif {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(.+?)\s*$} $line -> delay time label]} {
      switch -glob -- $label {
        "clock * edge)" { dict set figures $part:edge $time }
        "clock network delay*" { dict set figures $part:latency $delay }
        "clock source latency" { dict set figures $part:source $delay }
        "clock reconvergence pessimism" { dict set figures crpr $delay }
        "clock uncertainty" { dict set figures uncertainty $delay }
        "library * time" { dict set figures check $delay }
        "data arrival time" {
          if {$part eq "launch"} {
            dict set figures arrival $time
            set part capture
          }
        }
        "data required time" {
          if {![dict exists $figures required]} {
            dict set figures required $time
          }
        }
        "slack *" { dict set figures slack $time }
      }
    }
  }
  foreach key {launch:latency capture:edge capture:latency arrival required slack check} {
    if {![dict exists $figures $key]} {
      error "no $key in the reported path:\n$text"
    }
  }
  foreach key {crpr uncertainty launch:source capture:source} {
    if {![dict exists $figures $key]} {
      dict set figures $key 0.0
    }
  }
  if {[llength $pins] < 2} {
    error "no data path in the reported path:\n$text"
  }
  dict set figures pins $pins
  return $figures
}

# Worst loop path of one lane pair, split into legs. The lane legs end and start at the last
# pin inside the flag lane and the first pin inside the control lane, so the wires across
# the lane edges count in the top leg. The margin is what the check takes off the capture
# edge: setup or hold time and uncertainty, less the pessimism removed on the shared clock
# path.
proc loop_pair {delay flag_lane control_lane} {
  global BOND_FLAG_PINS BOND_CONTROL_PINS
  with_output_to_variable text {
    report_checks -path_delay $delay -through [lane_pins $flag_lane $BOND_FLAG_PINS] \
      -through [lane_pins $control_lane $BOND_CONTROL_PINS] -to [loop_ends $control_lane] \
      -format full -fields {input_pin} -digits 3
  }
  if {![string match "*Startpoint*" $text]} {
    error "bonding loop: no path from $flag_lane to $control_lane"
  }
  set figures [parse_path $text]
  set pins [dict get $figures pins]
  set owners [lmap entry $pins { owner [lindex $entry 0] }]
  if {[lindex $owners 0] ne $flag_lane || [lindex $owners end] ne $control_lane} {
    error "bonding loop path does not run from $flag_lane to $control_lane:\n$text"
  }
  set exit [expr {[lsearch -not -exact $owners $flag_lane] - 1}]
  set entry [expr {[llength $owners] - [lsearch -not -exact [lreverse $owners] $control_lane]}]
  if {$exit < 0 || $entry >= [llength $owners] || $entry <= $exit} {
    error "bonding loop path never leaves its lane:\n$text"
  }

  set launch [lindex $pins 0 1]
  set exit_time [lindex $pins $exit 1]
  set entry_time [lindex $pins $entry 1]
  set arrival [dict get $figures arrival]
  set capture [expr {[dict get $figures capture:source] + [dict get $figures capture:latency]}]
  set extra [expr {[dict get $figures crpr] + [dict get $figures uncertainty] + [dict get $figures check]}]
  set slack [dict get $figures slack]
  if {$delay eq "max"} {
    set margin [expr {-$extra}]
    set expected [expr {[dict get $figures capture:edge] + $capture - $margin - $arrival}]
  } else {
    set margin $extra
    set expected [expr {$arrival - [dict get $figures capture:edge] - $capture - $margin}]
  }
  if {abs($expected - $slack) > 0.01} {
    error "bonding loop legs add up to [ps $expected] ps against a slack of $slack ps:\n$text"
  }

  set buffers {}
  foreach entry $pins {
    lassign $entry pin time cell
    set instance [file dirname $pin]
    if {[hold_buffer $instance $cell]} {
      lappend buffers $instance
    }
  }
  list [list $launch [expr {$exit_time - $launch}] [expr {$entry_time - $exit_time}] \
    [expr {$arrival - $entry_time}] $capture $margin $slack] \
    [lindex $pins 0 0] [lindex $pins end 0] [lsort -unique $buffers] $text
}

proc loop_section {delay lanes} {
  global BOND_FLAG_PINS BOND_CONTROL_PINS LANES_PER_PORT
  set check [dict get {max setup min hold} $delay]
  section "bonding loop $check by lane pair (ps)"
  puts $::report [format "%-4s %-4s %8s %8s %8s %8s %8s %8s %8s  %s" from to launch lane_out top lane_in \
    capture margin slack "path; hold buffers"]
  set worst {}
  for {set port 0} {$port * $LANES_PER_PORT < [llength $lanes]} {incr port} {
    set port_lanes [lrange $lanes [expr {$port * $LANES_PER_PORT}] [expr {($port + 1) * $LANES_PER_PORT - 1}]]
    foreach flag_lane $port_lanes {
      foreach control_lane $port_lanes {
        lassign [loop_pair $delay $flag_lane $control_lane] legs start end buffers text
        set from [string range $flag_lane 7 end]
        set to [string range $control_lane 7 end]
        set values [lmap value $legs { ps $value }]
        puts $::report [format "%-4s %-4s %8s %8s %8s %8s %8s %8s %8s  %s -> %s; %s" $from $to {*}$values \
          $start $end [expr {[llength $buffers] ? [join $buffers ", "] : "none"}]]
        record loop_$check $from $to {*}$values $start $end [join $buffers ,]
        if {$worst eq "" || [lindex $legs end] < [lindex $worst 0]} {
          set worst [list [lindex $legs end] $text]
        }
      }
    }

    # Hold buffers anywhere on the loop: cells behind the flag pins up to the flag registers,
    # cells that a flag pin reaches and that reach a control pin, and cells that a control pin
    # reaches and that reach the read registers
    set flags {}
    set controls {}
    set ends {}
    foreach lane $port_lanes {
      lappend flags {*}[lane_pins $lane $BOND_FLAG_PINS]
      lappend controls {*}[lane_pins $lane $BOND_CONTROL_PINS]
      lappend ends {*}[get_pins -of_objects [loop_ends $lane] -filter "direction == input"]
    }
    set outward [get_fanin -to $flags -flat -only_cells]
    set across [cone_cells [get_fanout -from $flags -flat -only_cells] [get_fanin -to $controls -flat -only_cells]]
    set inward [cone_cells [get_fanout -from $controls -flat -only_cells] [get_fanin -to $ends -flat -only_cells]]
    set found [dict create]
    foreach instance [concat $outward $across $inward] {
      set name [get_full_name $instance]
      set cell [get_property $instance ref_name]
      if {[hold_buffer $name $cell]} {
        dict set found $name $cell
      }
    }
    section "bonding loop, port $port: hold buffers among [llength $outward] + [llength $across] +\
      [llength $inward] cells on the loop"
    if {[dict size $found] == 0} {
      puts $::report none
    }
    dict for {name cell} $found {
      puts $::report "$name $cell"
      record loop_buffer $port $name $cell
    }
    record loop_cells $port [llength $outward] [llength $across] [llength $inward] [dict size $found]
  }
  section "bonding loop $check, worst pair"
  puts $::report [string trimright [lindex $worst 1]]
}

# Cells in both lists
proc cone_cells {first second} {
  set names [dict create]
  foreach cell $second {
    dict set names [get_full_name $cell] 1
  }
  set common {}
  foreach cell $first {
    if {[dict exists $names [get_full_name $cell]]} {
      lappend common $cell
    }
  }
  return $common
}

# CLOCK ARRIVALS
# Latency of the active edge at each clock pin, midway between early and late arrival
proc clock_latencies {pins} {
  set latencies [dict create]
  foreach pin $pins {
    set instance [get_property $pin instance]
    set falling [regexp {^(SDFL|DFFL|DHL)} [get_property $instance ref_name]]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found [dict create]
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late \
             fall_early fall_late]} {
        dict set found $clock $edge [list $rise_early $rise_late $fall_early $fall_late]
      }
    }
    dict for {clock edges} $found {
      set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
      # same-sense edge first, then the opposite one for a pin behind an inversion
      set choices [expr {$falling ? {{v 2 1} {^ 2 0}} : {{^ 0 0} {v 0 1}}}]
      foreach choice $choices {
        lassign $choice edge offset shifted
        if {![dict exists $edges $edge]} {
          continue
        }
        lassign [lrange [dict get $edges $edge] $offset [expr {$offset + 1}]] early late
        if {[string is double -strict $early] && [string is double -strict $late]} {
          dict lappend latencies $clock [list [get_full_name $pin] \
            [expr {($early + $late) / 2.0 - ($shifted ? $half : 0.0)}]]
          break
        }
      }
    }
  }
  return $latencies
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]
}

proc clock_section {pins clocks lanes} {
  set latencies [clock_latencies $pins]
  section "clock arrival by clock (ps, register and macro clock pins)"
  puts $::report [format "%-10s %-8s %6s %8s %8s %8s" clock scope pins min max mean]
  foreach clock $clocks {
    if {![dict exists $latencies $clock]} {
      error "clock $clock reaches no register or macro clock pin"
    }
    set scopes [dict create all {} top {} lanes {}]
    foreach entry [dict get $latencies $clock] {
      lassign $entry name latency
      set scope [owner $name]
      dict lappend scopes all $latency
      dict lappend scopes [expr {$scope eq "top" ? "top" : "lanes"}] $latency
      if {$clock eq "core_clk" && $scope ne "top"} {
        dict lappend scopes $scope $latency
      }
    }
    dict for {scope values} $scopes {
      if {[llength $values] == 0} {
        puts $::report [format "%-10s %-8s %6d" $clock $scope 0]
        record clock $clock $scope 0
        continue
      }
      set figures [spread $values]
      set values [lmap value [lrange $figures 1 end] { ps $value }]
      puts $::report [format "%-10s %-8s %6d %8s %8s %8s" $clock $scope [lindex $figures 0] {*}$values]
      record clock $clock $scope [lindex $figures 0] {*}$values
    }
  }

  set means {}
  set counts {}
  set top_values {}
  foreach entry [dict get $latencies core_clk] {
    if {[owner [lindex $entry 0]] eq "top"} {
      lappend top_values [lindex $entry 1]
    }
  }
  foreach lane $lanes {
    set values {}
    foreach entry [dict get $latencies core_clk] {
      if {[owner [lindex $entry 0]] eq $lane} {
        lappend values [lindex $entry 1]
      }
    }
    lappend means [lindex [spread $values] 3]
    lappend counts [llength $values]
  }
  set figures [spread $means]
  set skew [expr {[lindex $figures 2] - [lindex $figures 1]}]
  section "core_clk between the lanes"
  puts $::report "lane means from [ps [lindex $figures 1]] to [ps [lindex $figures 2]] ps, a spread of [ps $skew] ps"
  record lane_skew core_clk [ps [lindex $figures 1]] [ps [lindex $figures 2]] [ps $skew]

  # Each lane's registers against the top's own, which the lane balance aims at
  set top_mean [lindex [spread $top_values] 3]
  set offsets [dict create]
  section "core_clk lanes against the top registers"
  puts $::report [format "%-9s %6s %9s %9s %9s" lane pins mean top_mean offset]
  foreach lane $lanes mean $means count $counts {
    set offset [expr {$mean - $top_mean}]
    puts $::report [format "%-9s %6d %9s %9s %9s" $lane $count [ps $mean] [ps $top_mean] [ps $offset]]
    record lane_offset $lane $count [ps $mean] [ps $top_mean] [ps $offset]
    dict set offsets $lane [list $count $mean $top_mean $offset]
  }
  return $offsets
}

# LANE PATHS FOR THE COMPARISON WITH THE LANE ALONE
# Slack of each end inside a lane, from the lane's own registers and macros, where its worst
# such path stays inside. The names drop the lane's prefix.
proc internal_ends {delay starts prefix boundary slack_max} {
  set search [list -path_delay $delay -from $starts -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
  set worst [worst_by_end $search]
  set crossing [dict create]
  if {[llength $boundary]} {
    set crossing [worst_by_end [concat $search [list -through $boundary]]]
  }
  set found [dict create]
  dict for {end figures} $worst {
    lassign $figures slack start_pin end_pin
    if {[get_property $end_pin is_port] || [owner $end] ne [owner [get_full_name $start_pin]] || \
          ([dict exists $crossing $end] && [lindex [dict get $crossing $end] 0] <= $slack + 0.001)} {
      continue
    }
    if {$prefix ne ""} {
      set end [string range $end [string length $prefix/] end]
    }
    dict set found $end $slack
  }
  return $found
}
