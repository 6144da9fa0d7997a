# Two broken copies of a routed top: in one a hold cell's input is cut from its driver, so
# that no timed path runs through it, and in the other a hold cell is renamed so that its
# name hides it from the count.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set cell ""
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
    set cell $inst
    break
  }
}
if {$cell eq ""} {
  error "hold cells case: no delay cell named hold<N> in $::env(HOLD_DB)"
}
puts "hold cells case: [$cell getName] ([[$cell getMaster] getName])"

set name [$cell getName]
$cell rename delay_cell_renamed
write_db $::env(CASE_DIR)/renamed.odb
$cell rename $name

[$cell findITerm A] disconnect
write_db $::env(CASE_DIR)/cut.odb
set names [open $::env(CASE_DIR)/cell.txt w]
puts $names $name
close $names
