source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl

# ECO
# Flat timing read hold inside the lanes within 0.3 ps of the lane alone (make flat-timing
# on the layouts of 05:13), and sign-off's extraction within 1 ps of the stage's, so a
# small margin is kept.
set ECO_HOLD_MARGIN 3           ;# ps
set ECO_DELAY_CELL HB1xp67_ASAP7_75t_R
set ECO_DELAY_ROOM 60           ;# ps of setup slack that a delay cell may take
source $::env(FLOW_DIR)/common/eco_stage.tcl
