read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEF_FILES) {
  read_lef $lef
}
source $::env(FLOW_DIR)/common/read_libs.tcl
read_block_libs
read_def $::env(STAGE_INPUT)
