# One corner a session, as in the clock check. For each macro, its clock branch from the port to the macro pin
# and the mean branch of the registers that it exchanges data with, as the clock check finds them, split into
# cell and wire delay, and the wire length from the gate to the driver of its clock net.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(RESULTS_DIR)/$::env(STAGE_DB).spef]} {
  error "macro branches: $::env(RESULTS_DIR)/$::env(STAGE_DB).spef is missing"
}
read_spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# cell delay, wire delay and cell count from the clock port to a clock pin
proc branch {iterm} {
  set cells 0.0
  set wire 0.0
  set count 0
  while {1} {
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set wire [expr {$wire + [arrival $iterm] - [arrival $driver]}]
    set cells [expr {$cells + [arrival $driver] - [arrival $input]}]
    incr count
    set iterm $input
  }
  return [list $cells $wire $count]
}

set rows 0
puts [format "%-8s %-52s %8s %8s %8s %6s %8s %8s %8s %8s" corner macro offset cells wire count reach "regs"  "cells" "wire"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set neighbours {}
  foreach pin [get_pins $name/*] {
    if {[get_name $pin] eq "clk" || [get_property $pin direction] ne "input"} continue
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set neighbours [get_full_name $start] 1 }
    }
  }
  foreach end [get_fanout -from [get_pins $name/rd_out*] -endpoints_only] {
    set clock [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
    if {[llength $clock] && [get_property $clock is_register_clock]} { dict set neighbours [get_full_name $clock] 1 }
  }
  if {[dict size $neighbours] == 0} { error "macro branches: $name has no registers on its inputs" }
  set sums {0.0 0.0 0.0}
  foreach pin [dict keys $neighbours] {
    lassign [branch [sta::sta_to_db_pin [get_pins $pin]]] cells wire
    lset sums 0 [expr {[lindex $sums 0] + [get_property [get_pins $pin] arrival_max_rise]}]
    lset sums 1 [expr {[lindex $sums 1] + $cells}]
    lset sums 2 [expr {[lindex $sums 2] + $wire}]
  }
  set count [dict size $neighbours]
  lassign [lmap sum $sums { expr {$sum / $count} }] registers register_cells register_wire

  set pin [$inst findITerm clk]
  lassign [branch $pin] cells wire cell_count
  set buffer [[driver_iterm [$pin getNet]] getInst]
  set gate [[driver_iterm [[$buffer findITerm A] getNet]] getInst]
  set input [$gate findITerm CLK]
  lassign [$input getAvgXY] found x y
  lassign [[driver_iterm [$input getNet]] getAvgXY] found dx dy
  set reach [expr {(abs($dx - $x) + abs($dy - $y)) / double($micron)}]
  puts [format "%-8s %-52s %+8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %8.1f" $corner $name \
    [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $registers}] $cells $wire $cell_count $reach \
    $registers $register_cells $register_wire]
  incr rows
}
if {$rows != 42} { error "macro branches: $rows macros read, not 42" }
