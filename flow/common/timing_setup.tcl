read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# Repair keeps to the flavours that synthesis used. SLVT is left out until a run shows
# that timing needs it, because its share of the cells is capped.
set_dont_use $DONT_USE_CELLS
set_dont_use $REPAIR_DONT_USE
