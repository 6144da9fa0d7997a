source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl

# ECO
# Flat timing read hold inside the lanes within 0.3 ps of the lane alone, and sign-off's
# extraction within 1 ps of the stage's. Ends are brought to the lane's hold goal of 9 ps,
# since a margin of 3 ps left a scan link of the repaired lane at 7.6 ps.
set ECO_HOLD_MARGIN 9           ;# ps
set ECO_DELAY_CELL HB1xp67_ASAP7_75t_R
set ECO_DELAY_ROOM 60           ;# ps of setup slack that a delay cell may take
source $::env(FLOW_DIR)/common/eco_stage.tcl
