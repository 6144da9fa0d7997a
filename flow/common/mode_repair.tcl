# OTHER MODES
# The flow's SDC times the functional clocking. Each mode in REPAIR_MODES is then loaded
# on its own and repaired, because its clocks differ: in memory test the lane's write
# port takes core_clk through the write clock mux, and the skew between the BIST collar's
# leaf and that branch counts there; in shift the scan links are timed at the shift
# clocks' hold uncertainty. The exceptions that the flow's SDC lists in ::mode_bounds
# stand in for another mode's clocking, so they are taken off first. The flow's SDC is
# read again after each, with the scan controls set free as before.
proc repair_other_modes {estimate} {
  global REPAIR_MODES
  foreach mode $REPAIR_MODES {
    if {[info exists ::mode_bounds]} {
      foreach bound $::mode_bounds {
        unset_path_exceptions {*}$bound
      }
    }
    set ::mode_bounds {}
    read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    set_propagated_clock [all_clocks]
    {*}$estimate
    puts "mode repair: $mode"
    repair_timing -setup -hold -setup_margin $::SETUP_MARGIN -hold_margin $::HOLD_MARGIN
    unset_case_analysis [get_ports {scan_en scan_mode}]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    {*}$estimate
  }
}
