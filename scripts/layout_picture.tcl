source $::env(FLOW_DIR)/common/settings.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEF_FILES)] ? $::env(BLOCK_LEF_FILES) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros only: the supply grid would cover the placement. This build of
# save_image takes a single display option.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Layers/* false} $::env(IMAGE_FILE)
