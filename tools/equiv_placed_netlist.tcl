read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Tap cells have neither signal pins nor a Liberty view, so the netlists leave them out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "netlist: physical cells left out: $physical"

set remove_options {}
if {[llength $physical]} {
  set remove_options [list -remove_cells $physical]
}
write_verilog {*}$remove_options $::env(NETLIST_FILE)

# SCAN OUTPUTS
# The copy for the check goes without the chain outputs. The database is never written back.
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $::env(SCAN_OUTPUT_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "netlist: no port of $::env(SCAN_OUTPUT_PORTS) in $::env(STAGE_INPUT)"
}
puts "netlist: $removed scan output bits taken off"
write_verilog {*}$remove_options $::env(CANDIDATE_FILE)
