source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# the net a cell's output drives, and the cell that drives a net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# a clock net fed from the port through buffers alone, with no clock gate on the way
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Leaf buffers drive register clock pins. The nets that feed leaf buffers form the level above, and each macro
# clock pin joins the one of those nets whose driver stands nearest, on an ungated branch. The macros are then clocked
# a little ahead of the registers around them, which gives the macro read paths time and the macro inputs hold
# margin. Going by the driver keeps the added wire short: a far one costs the same wire delay at every corner
# and leaves the macros late at the fast corner.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set taps {}
foreach leaf $leaves {
  set net [[$leaf findITerm A] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [ungated $net]} {
    dict set taps [$net getName] [$driver getLocation]
  }
}
set used {}
foreach entry $::macro_clock_pins {
  lassign $entry name original
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  dict for {net location} $taps {
    lassign $location lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $original }
  $pin connect [$block findNet $best]
  dict incr used $best
}
puts "clock: [llength $::macro_clock_pins] macro clock pins on [dict size $used] nets above the leaves"

# port budgets follow the built tree, and repair works against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
