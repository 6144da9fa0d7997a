# MODES AND CORNERS OF A CHANGE
# Each sign-off mode gets a scene at each corner, on the routed parasitics, and reads the
# change's own constraints after 1.2's, as sign-off does.
proc eco_scenes_setup {spef} {
  global HOLD_CORNERS MACRO_LIB_FILES eco_scenes
  set sdc_dir [file dirname $::env(SDC_FILE)]
  set eco_scenes [dict create]
  foreach mode {func shift mbist} {
    set_mode $mode
    foreach corner $HOLD_CORNERS {
      set scene $corner
      if {$mode ne "func"} {
        set scene ${mode}_$corner
        set libs [concat [kit_lib_files $corner] $MACRO_LIB_FILES]
        lappend libs {*}[expr {$corner eq "FF" ? $::env(BLOCK_FAST_LIB_FILES) : $::env(BLOCK_LIB_FILES)}]
        define_scene $scene -mode $mode -liberty $libs
      }
      dict set eco_scenes $scene $mode:$corner
      read_spef -corner $scene $spef
    }
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    read_sdc -mode $mode $::env(ECO_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Worst slack at a pin over every scene, or "" where no path ends there
proc pin_slack {pin delay} {
  global eco_scenes
  set worst ""
  foreach scene [dict keys $eco_scenes] {
    foreach path [find_timing_paths -scenes [get_scenes $scene] -to [get_pins $pin] -path_delay $delay \
                    -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst setup and hold slack of each scene: {scene {setup hold}}
proc scene_worst {} {
  global eco_scenes
  set result [dict create]
  dict for {scene key} $eco_scenes {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -scenes [get_scenes $scene] -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    dict set result $key $slacks
  }
  return $result
}

proc read_lines {path} {
  set file [open $path]
  set lines [lmap line [split [string trim [read $file]] \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
  close $file
  return $lines
}

proc ps {value} {
  expr {$value eq "" ? "none" : [format %.2f $value]}
}
