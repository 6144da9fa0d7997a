# ECO TIMING SUMMARY
# Worst setup and hold slack and failing endpoints of each mode and corner. An endpoint
# fails when its slack is under 0, and one that fails in two path groups counts once.
# Endpoints on nets marked do-not-touch (the top's PHY inputs) are counted apart, because
# repair leaves them: {free_worst free_failing worst_endpoint held_worst held_failing}.
proc scene_slacks {label} {
  global eco_scenes
  set summary {}
  dict for {scene key} $eco_scenes {
    foreach {delay check} {max setup min hold} {
      set worst [find_timing_paths -scenes [get_scenes $scene] -path_delay $delay -group_path_count 1 -sort_by_slack]
      set free_worst ""
      set endpoint ""
      set held_worst ""
      set failing [dict create free {} held {}]
      foreach path [find_timing_paths -scenes [get_scenes $scene] -path_delay $delay -slack_max 50 \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        set kind [expr {[held_pin $pin] ? "held" : "free"}]
        if {$kind eq "free" && $free_worst eq ""} {
          set free_worst $slack
          set endpoint $pin
        } elseif {$kind eq "held" && $held_worst eq ""} {
          set held_worst $slack
        }
        if {$slack < 0} {
          dict set failing $kind $pin 1
        }
      }
      # With nothing of a kind within 50 ps, the worst path stands for its own kind, and
      # free endpoints beyond the window read as over 50 ps.
      set over_free none
      if {[llength $worst] > 0} {
        set pin [get_full_name [get_property [lindex $worst 0] endpoint]]
        set slack [get_property [lindex $worst 0] slack]
        if {$free_worst eq "" && ![held_pin $pin]} {
          set free_worst $slack
          set endpoint $pin
        } elseif {$held_worst eq "" && [held_pin $pin]} {
          set held_worst $slack
        }
        set over_free >50
      }
      set free_worst [expr {$free_worst eq "" ? $over_free : [format %.1f $free_worst]}]
      set held_worst [expr {$held_worst eq "" ? "none" : [format %.1f $held_worst]}]
      set free_failing [dict size [dict get $failing free]]
      set held_failing [dict size [dict get $failing held]]
      metric "${check}_ps:$label:$key" $free_worst
      metric "${check}_failing:$label:$key" $free_failing
      if {$held_worst ne "none"} {
        metric "${check}_held_ps:$label:$key" $held_worst
        metric "${check}_held_failing:$label:$key" $held_failing
      }
      dict set summary $key $check [list $free_worst $free_failing $endpoint $held_worst $held_failing]
    }
  }
  return $summary
}

# Whether the net into an endpoint is marked do-not-touch
proc held_pin {name} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} {
    return 0
  }
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  expr {$db_net ne "NULL" && [$db_net isDoNotTouch]}
}

# Slew, capacitance and fanout limits broken in any mode and corner
proc limit_violations {label} {
  set counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  dict for {limit count} $counts {
    metric "${limit}_violations:$label" $count
  }
  return $counts
}

# Endpoints under the hold margin in any scene that repair may pad: {pin worst_slack}
proc hold_misses {margin} {
  global eco_scenes
  set misses [dict create]
  foreach scene [dict keys $eco_scenes] {
    foreach path [find_timing_paths -scenes [get_scenes $scene] -path_delay min -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {[held_pin $pin]} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# Worst setup slack at a pin over every scene
proc pin_setup_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Master and location of every instance, and the pins of every net
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
