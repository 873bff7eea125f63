# clock wires are routed on M5 and above, so the tree is built with their resistance
set_wire_rc -clock -layer M5

# The macros come off the clock before the tree is built, so that the tree builder does not give them a
# macro tree of their own. They are hung back on the register tree after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock: [llength $::macro_clock_pins] macro clock pins held off the tree"
