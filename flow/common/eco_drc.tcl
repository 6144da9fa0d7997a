source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/rxfab/settings.tcl
set_thread_count $::env(NUM_CORES)
read_lef $TECH_LEF
foreach lef [concat $SC_LEF_FILES $MACRO_LEF_FILES] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# RULES AROUND THE CHANGED NETS
# In the scratch run the held nets were special wires, which the router does not check
# against every end-of-line rule. Here every net is routed as in the change's DEF, and each
# violation that touches a changed net becomes a keep-out for the next scratch run.
set file [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file
set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(STAGE_INPUT)]]_drc.rpt
drt::check_drc -output_file $report
set file [open $report]
set text [read $file]
close $file
set keepouts {}
foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
  if {![regexp {srcs:([^\n]*)} $violation -> sources] ||
      ![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} $violation -> x1 y1 x2 y2 layer]} {
    error "eco drc: a violation in $report has no sources or box"
  }
  set ours 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $changed $name]} {
      set ours 1
    }
  }
  if {$ours} {
    lappend keepouts [list $layer $x1 $y1 $x2 $y2 [string trim [lindex [split $violation \n] 0]] [string trim $sources]]
  }
}
set file [open $::env(ECO_KEEPOUTS) a]
foreach keepout $keepouts {
  puts $file [join $keepout \t]
}
close $file
puts "eco drc: [llength $keepouts] violations touch changed nets"
if {[llength $keepouts] > 0} {
  exit 3
}
