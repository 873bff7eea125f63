# clock wires are routed on M5 and above, so the tree is built with their resistance
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_balance.tcl]

# The macros' clock gates come off the clock before the tree is built, so that the tree builder does not give
# them a macro tree of their own. They are hung back on the register tree after it, each in front of the clock
# buffer of its macro.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [macro_gate [$inst getName]]
  set pin [$gate findITerm CLK]
  lappend ::macro_clock_pins [list [$inst getName] [$gate getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock: [llength $::macro_clock_pins] macro clock gates held off the tree"

# Spare flops come off the clock as well, so that the tree builder neither balances nor moves them. The tree stage
# hangs them on leaves once the tree is built.
set ::spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm CLK] disconnect
  lappend ::spare_flops $inst
}
puts "clock: [llength $::spare_flops] spare flops held off the tree"
