source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# LAYOUT
# The router's database doesn't open here, so the final DEF stands in for it. The final
# stage's SPEF is read ahead of the SDC, as sign-off does, so that the port budgets count
# from clock arrivals on extracted wires.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $LIB_FILES $MACRO_LIB_FILES $::env(BLOCK_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# RESOLVED SDC
# The mode's SDC sources its neighbours and the sign-off helper, which picks each port's
# reference pin from this layout's clock tree. It is read here in openroad, as sign-off
# reads it: the router's copy of the helper counts only edge-triggered sinks, so a lane's
# recovered clock, whose only sinks at the top are lockup latches, gets no reference pin
# there. write_sdc gives the result as plain commands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A change's own constraints, such as release 1.3's, follow the mode's in the order given.
if {[info exists ::env(SDC_EXTRA_FILES)]} {
  foreach file $::env(SDC_EXTRA_FILES) {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 1 -format end > $::env(REPORT_FILE)
write_sdc -digits 4 $::env(HANDOFF_SDC)
