# Run by scripts/check_views in openroad, from the project root, with HANDOFF, OUT and LEVEL.
# Prints PASS and FAIL lines and ends with DONE.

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

set level $::env(LEVEL)

if {[catch {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source flow/common/settings.tcl
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
    read_lef $lef
  }
  read_lef $::env(HANDOFF)/$level/$level.lef

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "no macro $level in $level.lef"
  }
  set dbu [[ord::get_db] getDbuPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  result [expr {[$master isBlock] && $width > 0 && $height > 0}] lef_macro/$level \
    "CLASS [$master getType], [format %.3f $width] x [format %.3f $height] um"

  # PINS
  # Every signal pin needs a shape; the supplies are judged apart.
  set names {}
  set bare {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name "[$mterm getSigType] $shapes shapes"
      continue
    }
    lappend names $name
    if {$shapes == 0} {
      lappend bare $name
    }
  }
  set pin_file [open $::env(OUT)/${level}_lef_pins.txt w]
  puts $pin_file [join [lsort $names] "\n"]
  close $pin_file
  result [expr {[llength $names] > 0 && ![llength $bare]}] lef_pins/$level \
    "[llength $names] signal pins, [llength $bare] without a shape [lrange $bare 0 2]"
  result [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]
                && [lindex [dict get $supplies VDD] 1] > 0 && [lindex [dict get $supplies VSS] 1] > 0}] \
    lef_supplies/$level "$supplies"
} message]} {
  result 0 lef_session/$level "can't run: $message"
}

puts "DONE $failures"
exit [expr {$failures ? 1 : 0}]
