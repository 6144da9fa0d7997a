source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/read_stage.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD and VSS bumps alternate on a 50 um grid, centred on the die. Each bump column
# has a VDD and a VSS strap on M9 and each bump row a pair on M8, so every bump lands
# on a strap of its own net. The bump list is the power sources for the drop analysis.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(floor($width / $BUMP_PITCH))}]
set rows [expr {max(1, int(floor($height / $BUMP_PITCH)))}]
set bump_x0 [expr {($width - ($columns - 1) * $BUMP_PITCH) / 2.0}]
set bump_y0 [expr {($height - ($rows - 1) * $BUMP_PITCH) / 2.0}]
set pair_offset [expr {($MESH_STRAP_WIDTH + $MESH_STRAP_SPACING) / 2.0}]
# Strap sets start half a pair before each bump line and repeat at the mesh pitch.
set mesh_x_offset [expr {fmod($bump_x0 - $pair_offset - $MESH_STRAP_WIDTH / 2.0, $MESH_PITCH)}]
set mesh_y_offset [expr {fmod($bump_y0 - $pair_offset - $MESH_STRAP_WIDTH / 2.0, $MESH_PITCH)}]

set bumps [open $::env(RESULTS_DIR)/bumps.tsv w]
puts $bumps "net\tlayer\tx_um\ty_um"
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$bump_x0 + $i * $BUMP_PITCH}]
    set y [expr {$bump_y0 + $j * $BUMP_PITCH}]
    if {($i + $j) % 2 == 0} {
      puts $bumps [format "VDD\tM9\t%.3f\t%.3f" [expr {$x - $pair_offset}] $y]
    } else {
      puts $bumps [format "VSS\tM9\t%.3f\t%.3f" [expr {$x + $pair_offset}] $y]
    }
  }
}
close $bumps

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M7 straps cross
# the whole die and pick up the lanes' M6 pins. M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
  -pitch $M5_STRAP_PITCH -offset $M5_STRAP_OFFSET
add_pdn_stripe -grid core -layer M6 -width $M6_STRAP_WIDTH -spacing $M6_STRAP_SPACING \
  -pitch $M6_STRAP_PITCH -offset $M6_STRAP_OFFSET
add_pdn_stripe -grid core -layer M7 -width $M7_STRAP_WIDTH -pitch $M7_STRAP_PITCH \
  -offset $M7_STRAP_OFFSET -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $MESH_STRAP_WIDTH -spacing $MESH_STRAP_SPACING \
  -pitch $MESH_PITCH -offset $mesh_y_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $MESH_STRAP_WIDTH -spacing $MESH_STRAP_SPACING \
  -pitch $MESH_PITCH -offset $mesh_x_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# LANE GRID
# Vias only: the core grid's M7 straps run over the lanes and land on their M6 pins.
define_pdn_grid -name lanes -macro -cells $LANE_MASTER -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
