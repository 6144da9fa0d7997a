source $::env(FLOW_DIR)/common/read_libs.tcl
foreach lib $::env(BLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
