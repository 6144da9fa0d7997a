source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl

# ECO
# The lane repairs at FF too. Flat timing reads hold inside a lane 4 to 6 ps worse than
# the lane alone, so hold is repaired to 10 ps.
set HOLD_CORNERS {SS FF}
set ECO_HOLD_MARGIN 10
set ECO_DELAY_CELL HB1xp67_ASAP7_75t_R
set ECO_DELAY_ROOM 60           ;# ps of setup slack that a delay cell may take
source $::env(FLOW_DIR)/common/eco_stage.tcl
