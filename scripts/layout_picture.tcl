source $::env(FLOW_DIR)/common/settings.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEF_FILES)] ? $::env(BLOCK_LEF_FILES) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only for a placement, where the supply grid would cover the cells, and
# every layer for a routed level. This build of save_image takes a single display option.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
if {[info exists ::env(IMAGE_ROUTED)]} {
  save_image -resolution $resolution $::env(IMAGE_FILE)
} else {
  save_image -resolution $resolution -display_option {Layers/* false} $::env(IMAGE_FILE)
}
