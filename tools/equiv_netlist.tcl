read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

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
write_verilog $::env(EQUIV_CHECKED)
