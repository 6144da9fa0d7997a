source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl

# ECO
# The top's sign-off hold goal of 8 ps, and 2.5 ps for sign-off's extraction, which read
# scan links at FF up to 1.6 ps under the stage.
set ECO_HOLD_MARGIN 10.5        ;# ps
# Repair mends only the ends that miss, since at a margin of zero or above it also pads
# ends that already hold: at 9 ps it added 564 cells to a routed top whose worst end held
# by 3 ps. The ends under ECO_HOLD_MARGIN take one delay cell each below.
set ECO_REPAIR_HOLD_MARGIN -0.01  ;# ps
set ECO_DELAY_CELL HB1xp67_ASAP7_75t_R
set ECO_DELAY_ROOM 60           ;# ps of setup slack that a delay cell may take
source $::env(FLOW_DIR)/common/eco_stage.tcl
