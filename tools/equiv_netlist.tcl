read_db $::env(EQUIV_DB)

# taps, fill and decap cells have no function and stay out of the netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# the scan outputs leave the checked copy, as they leave the reference, because the source ties them low
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "equivalence netlist: $removed scan outputs found, 16 expected"
}
write_verilog -remove_cells $physical $::env(EQUIV_CHECKED)
