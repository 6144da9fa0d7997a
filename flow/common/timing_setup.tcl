read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# SLVT is left out of repair, because its share of the cells is capped. Low Vt stays open
# to timing repair, and the swap stage takes back each low-Vt cell whose paths have slack.
set_dont_use $DONT_USE_CELLS
set_dont_use $REPAIR_DONT_USE

# Design repair buffers for slew, capacitance and fanout, which no path asks of low Vt.
# Only the low-Vt cells that are free at the time are barred, and freed again after.
proc repair_design_regular_vt {} {
  set freed {}
  foreach cell [get_lib_cells */*_ASAP7_75t_L] {
    set name [get_name $cell]
    set barred 0
    foreach pattern [concat $::DONT_USE_CELLS $::REPAIR_DONT_USE] {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend freed $cell
    }
  }
  set_dont_use $freed
  repair_design
  unset_dont_use $freed
}
