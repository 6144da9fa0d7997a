set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set boxes {}
set sources {}
set words [lrange $argv 3 end]
while {[llength $words]} {
  set words [lassign $words word]
  if {$word eq "-blackbox"} {
    set words [lassign $words box]
    lappend boxes $box
  } else {
    lappend sources $word
  }
}
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF) and the macro's are in ns.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# Regular Vt only: the layout's timing repair may still take low Vt on a path that needs it.
set flavours {R}
if {[info exists env(SYNTH_FLAVOURS)]} {
  set flavours $env(SYNTH_FLAVOURS)
}
set vt_names {R RVT L LVT SL SLVT}
foreach flavour $flavours {
  set vt [dict get $vt_names $flavour]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_32x46.lib
if {[info exists env(SYNTH_BLOCK_LIBS)]} {
  foreach block_lib $env(SYNTH_BLOCK_LIBS) { read_liberty $block_lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
if {[info exists env(SYNTH_BLOCK_LEFS)]} {
  foreach block_lef $env(SYNTH_BLOCK_LEFS) { read_lef $block_lef }
}
flow_source $platform/setRC.tcl

# CELLS
# Flops map to DFFHQN and DFFLQN, which the scan step swaps one for one with SDFH and SDFL.
# DFFHQx4 and DFFLQx4 have no scan twin. Fractional drives stay out, as in the layout flow.
# SYNTH_CELLS names the only cells that a change may use, such as a metal-only change's spare kinds.
if {[info exists env(SYNTH_CELLS)]} {
  set_dont_use {*_ASAP7_75t_*}
  unset_dont_use $env(SYNTH_CELLS)
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# LAYOUT ESTIMATE
# The SDC counts port budgets from the mean clock arrival at the registers, so the clock tree adds no depth at the ports.
set_layout_estimate -figures {latency 0}

# REGISTERS
# Registers keep the names and polarity of the RTL, and equal or constant ones stay, so that the sign-off comparison pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The reset synchroniser is built on its own, so that its scan bypass does not merge with the reset logic behind it.
# The netlist is written flat all the same. SYNTH_KEEP names other modules, or none for a design without them.
set keep_modules {rst_sync}
if {[info exists env(SYNTH_KEEP)]} {
  set keep_modules $env(SYNTH_KEEP)
}
foreach module $keep_modules {
  set_keep_hierarchy $module
}

# DESIGN
set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis applies case analysis only at the loads of the port itself, so mbist_mode = 0 does not cut the BIST write path
# through the lane's write-select multiplexer. That path exists only in memory test, where the write port runs on core_clk.
if {$top eq "rxlane"} {
  set_false_path -from [get_cells u_bist.*] -to [get_clocks rx_clk]
}

# SYNTHESIS
set effort medium
if {[info exists env(SYNTH_EFFORT)]} {
  set effort $env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# NETLIST
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/synth.v
