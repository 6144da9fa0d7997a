source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl

# ECO
set ECO_HOLD_MARGIN 3           ;# ps, for sign-off's extraction, which read hold within 1 ps of the stage's
set ECO_DELAY_CELL HB1xp67_ASAP7_75t_R
set ECO_DELAY_ROOM 60           ;# ps of setup slack that a delay cell may take
source $::env(FLOW_DIR)/common/eco_stage.tcl
