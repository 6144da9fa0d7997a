# Scan twin of each plain flop, or "" where it has none. DFFHQx4 and DFFLQx4 have
# Q only, so their twins (SDFHx4, SDFLx4, QN only) get an inverter on the output.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return ""
}

proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc is_scan_flop {master_name} {
  regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name
}

proc is_falling_edge {master_name} {
  regexp {^(SDFL|DFFL)} $master_name
}
