source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# ROUTED TOP FOR FLAT TIMING
# The lane balance stage is aimed by flat timing of the routed top, which needs its netlist
# and extracted parasitics. Nets that share a name with an instance are renamed in this
# session only, as the final stage renames them, because the netlist could not be read back.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set stem $::env(RESULTS_DIR)/[file rootname [file tail $::env(STAGE_INPUT)]]
write_def $stem.def
write_verilog $stem.v
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $stem.spef
