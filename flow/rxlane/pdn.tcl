source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxlane/settings.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's supply pins,
# which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
  -pitch $M5_STRAP_PITCH -offset $M5_STRAP_OFFSET -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $M6_STRAP_WIDTH -spacing $M6_STRAP_SPACING \
  -pitch $M6_STRAP_PITCH -offset $M6_STRAP_OFFSET -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The FIFO macros have their supply on M4 stripes. The core's M5 straps cross a macro only
# once or twice, so the macro grid adds M5 straps at a fifth of their pitch over each macro,
# where its current enters the grid.
define_pdn_grid -name macros -macro -cells $MACRO_MASTERS -voltage_domains CORE \
  -halo [list $MACRO_HALO_X 0 $MACRO_HALO_X 0]
add_pdn_stripe -grid macros -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
  -pitch $MACRO_M5_STRAP_PITCH -offset $MACRO_M5_STRAP_OFFSET
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
