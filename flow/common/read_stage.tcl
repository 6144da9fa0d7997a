source $::env(FLOW_DIR)/common/read_libs.tcl
read_block_libs
read_db $::env(STAGE_INPUT)
