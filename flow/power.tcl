# The kit gives M8 and M9 no resistance, and the grid analysis stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macro power for the static drop, in watts, by kit memory
set macro_power {
  fakeram_256x128 3.0e-3
  fakeram7_64x256 3.0e-3
  fakeram_256x64  2.0e-3
  fakeram7_256x32 1.5e-3
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
