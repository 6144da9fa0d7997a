# PLACED TIMING SUMMARY
# Writes "key value" lines to the stage's metrics file as well as to the log.
proc metric {key value} {
  global metrics_file
  puts "metric: $key $value"
  puts $metrics_file "$key\t$value"
}

# Per clock: worst and total negative setup slack and worst hold slack over all ends,
# then the same setup figures without the scan inputs, whose shift paths cross clocks
# through the lockup latches.
proc clock_slacks {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set wns ""
    set tns 0.0
    set func_wns ""
    set func_tns 0.0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      set scan [regexp {/(SI|scan_in\[\d+\])$} [get_full_name [get_property $path endpoint]]]
      if {$wns eq ""} {
        set wns $slack
      }
      if {!$scan && $func_wns eq ""} {
        set func_wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        if {!$scan} {
          set func_tns [expr {$func_tns + $slack}]
        }
      } elseif {$func_wns ne ""} {
        break
      }
    }
    set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
    set whs [expr {[llength $hold] > 0 ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
    metric "wns_ps:$name" [expr {$wns eq "" ? "none" : [format %.1f $wns]}]
    metric "tns_ps:$name" [format %.1f $tns]
    metric "hold_ps:$name" $whs
    metric "wns_func_ps:$name" [expr {$func_wns eq "" ? "none" : [format %.1f $func_wns]}]
    metric "tns_func_ps:$name" [format %.1f $func_tns]
  }
}

# Worst late path between two sets of objects: {slack arrival required startpoint endpoint}
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_property $path arrival] [get_property $path required] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Global route of the placed design, for its overflow, which the router prints with its
# congestion table.
proc congestion_summary {report} {
  global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $report
}

proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $points
}

# Lane legs of the bonding loop: clock to the flag pins, and from the command pins to
# the registers with their setup. The required time holds the clock's setup uncertainty
# too, which the budget takes off the period first.
proc bond_leg_report {flag_ports control_ports} {
  global CORE_SETUP_UNCERTAINTY
  set period [expr {[get_property [get_clocks core_clk] period] - $CORE_SETUP_UNCERTAINTY}]
  set leg1 0.0
  # Both legs count from the register's clock pin, so the lane's tree stays out of them.
  foreach path [find_timing_paths -to $flag_ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set leg1 [expr {max($leg1, [get_property $path arrival] - [lindex [path_points $path] 0 1])}]
  }
  set leg3 0.0
  foreach path [find_timing_paths -from $control_ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set launch [lindex [path_points $path] 0 1]
    set leg3 [expr {max($leg3, [get_property $path arrival] - $launch + $period - [get_property $path required])}]
  }
  metric bond_leg1_ps [format %.1f $leg1]
  metric bond_leg3_ps [format %.1f $leg3]
}

# Bonding loop at the top: from the lanes' flag pins through the port's controller to the
# read controls of the lanes, with each leg's delay. Leg 3 is what the required time
# leaves of the period after the setup uncertainty.
proc bond_loop_report {lane_insts report} {
  global BOND_FLAG_PINS BOND_CONTROL_PINS CORE_SETUP_UNCERTAINTY
  set period [get_property [get_clocks core_clk] period]
  set flag_pins {}
  set control_pins {}
  dict for {index inst} $lane_insts {
    foreach pin $BOND_FLAG_PINS {
      lappend flag_pins [get_pins [$inst getName]/$pin]
    }
    foreach pin $BOND_CONTROL_PINS {
      lappend control_pins [get_pins [$inst getName]/$pin]
    }
  }
  report_checks -through $flag_pins -to $control_pins -path_delay max -group_path_count 4 \
    -fields {fanout capacitance slew} > $report
  set worst ""
  foreach path [find_timing_paths -through $flag_pins -to $control_pins -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set points [path_points $path]
      set leg1 ""
      foreach point $points {
        if {[regexp "/([join $BOND_FLAG_PINS |])\$" [lindex $point 0]]} {
          set leg1 [lindex $point 1]
        }
      }
      set arrival [get_property $path arrival]
      set worst [list $slack $leg1 [expr {$arrival - $leg1}] \
        [expr {$period - $CORE_SETUP_UNCERTAINTY - [get_property $path required]}] \
        [lindex $points 0 0] [lindex $points end 0]]
    }
  }
  if {$worst eq ""} {
    error "bonding loop: no timed path from the lanes' flags to their read controls"
  }
  metric bond_loop_slack_ps [format %.1f [lindex $worst 0]]
  metric bond_loop_leg1_ps [format %.1f [lindex $worst 1]]
  metric bond_loop_leg2_ps [format %.1f [lindex $worst 2]]
  metric bond_loop_leg3_ps [format %.1f [lindex $worst 3]]
  metric bond_loop_path "[lindex $worst 4] -> [lindex $worst 5]"
}

# Lanes by the index of the PHY clock port on their recovered clock pin.
proc lane_instances {} {
  global LANE_MASTER LANE_CLOCK_PORT
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $LANE_MASTER} {
      continue
    }
    set net [[$inst findITerm $LANE_CLOCK_PORT] getNet]
    foreach bterm [$net getBTerms] {
      regexp {_(\d+)$} [$bterm getName] -> index
    }
    if {![info exists index]} {
      # Behind the tree the port is one or more buffers away.
      set driver [net_driver $net]
      while {[llength $driver] == 1} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
      }
      regexp {_(\d+)$} [lindex $driver 1] -> index
    }
    dict set lanes $index $inst
    unset index
  }
  return $lanes
}

# Nets of the top on a path from a lane's flags to a lane's read controls. Repair must
# not put a hold buffer on them, because each one costs the bonding loop its delay; a hold
# miss at a register that the flags also feed is mended on that register's own branch.
proc bond_loop_nets {lane_insts} {
  global BOND_FLAG_PINS BOND_CONTROL_PINS
  set flag_pins {}
  set control_pins {}
  dict for {index inst} $lane_insts {
    foreach pin $BOND_FLAG_PINS {
      lappend flag_pins [get_pins [$inst getName]/$pin]
    }
    foreach pin $BOND_CONTROL_PINS {
      lappend control_pins [get_pins [$inst getName]/$pin]
    }
  }
  set downstream {}
  foreach pin [get_fanout -from $flag_pins -flat] {
    dict set downstream [get_full_name $pin] 1
  }
  set nets {}
  foreach pin [get_fanin -to $control_pins -flat] {
    if {[dict exists $downstream [get_full_name $pin]]} {
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}
