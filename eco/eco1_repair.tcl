source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_route.odb eco1_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/grt_pre.tcl
set block [ord::get_db_block]

# The ECO's ends are mended once they come within 8 ps of failing hold, to 9 ps, above the largest gap between
# the flow's FF reading and the sign-off's that release 1.2 showed (7.8 ps across leaves). The rest of the layout
# keeps release 1.2's repair.
set hold_floor 8.0
set hold_margin 9.0
set setup_floor 4.0
set hold_buffer BUFx2_ASAP7_75t_R
set spef $::env(RESULTS_DIR)/eco1_3_repair.spef
set drc_report $::env(REPORTS_DIR)/eco1_3_repair_drc.rpt
file delete -force $drc_report

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# ends: the new flops' data and scan inputs, the held_data bits that the terms enter, and the data and scan
# inputs of every register on a leaf that took new flops
proc eco_ends {} {
  set block [ord::get_db_block]
  set ends {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_resolve.u_tail.match_bytes*} $name]} {
      lappend ends $name/D $name/SI
    }
  }
  for {set bit 32} {$bit < 64} {incr bit} {
    lappend ends "u_resolve.held_data\\\[$bit\\\]\$_DFFE_PP_/D"
  }
  foreach leaf [read_list $::env(RESULTS_DIR)/eco1_clock_nets.txt] {
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set name [[$iterm getInst] getName]
      foreach pin {D SI} {
        if {[lsearch -exact $ends $name/$pin] < 0} { lappend ends $name/$pin }
      }
    }
  }
  return $ends
}

proc end_slack {pin kind corner} {
  set paths [find_timing_paths -path_delay $kind -to [get_pins $pin] -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

proc report_ends {ends label} {
  set worst_setup 1e6
  set worst_hold 1e6
  set lines {}
  foreach pin $ends {
    set setup [end_slack $pin max slow]
    set hold_fast [end_slack $pin min fast]
    set hold_slow [end_slack $pin min slow]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold_fast, $hold_slow)}]
    lappend lines [list $pin $setup $hold_fast $hold_slow]
  }
  puts [format "eco: %s, %d ends, setup %.1f ps at slow, hold %.1f ps; whole layout setup %.1f ps at slow, hold %.1f and %.1f ps" \
    $label [llength $ends] $worst_setup $worst_hold [sta::worst_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  return $lines
}

extract $spef
set ends [eco_ends]
set lines [report_ends $ends "routed"]
foreach entry [lsort -real -index 2 $lines] {
  lassign $entry pin setup hold_fast hold_slow
  if {$hold_fast < 15 || $hold_slow < 15 || $setup < 20} {
    puts [format "eco: end %s setup %.1f hold FF %.1f SS %.1f" $pin $setup $hold_fast $hold_slow]
  }
}

# Setup is mended by threshold swaps alone, which keep every cell's layout, place and wires: on the new logic, and
# on the released paths into held_data[63:32] that now pass one more cell. The swaps aim 3 ps above the margin,
# since the flow read setup about 2 ps under the sign-off on release 1.2.
set swapped 0
if {[sta::worst_slack -max -corner slow] < 3.0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence {vt_swap} -setup_margin 3 -skip_last_gasp -verbose
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} { incr swapped }
  }
  set lines [report_ends $ends "after $swapped threshold swaps"]
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
}

remove_fillers
set buffers_added 0
for {set round 1} {$round <= 3} {incr round} {
  set needed {}
  foreach entry $lines {
    lassign $entry pin setup hold_fast hold_slow
    set hold [expr {min($hold_fast, $hold_slow)}]
    if {$hold < $hold_floor} { lappend needed [list $pin $setup $hold] }
  }
  if {[llength $needed] == 0} break

  global_route -start_incremental
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] 1
  }

  # A buffer adds about 7 ps at FF and up to 20 ps at SS, so each end gets as many as its miss of the margin
  # asks, as far as its setup slack leaves 20 ps a buffer above the floor.
  set new_cells {}
  foreach entry $needed {
    lassign $entry pin setup hold
    set count [expr {int(ceil(($hold_margin - $hold) / 7.0))}]
    set room [expr {int(floor(($setup - $setup_floor) / 20.0))}]
    if {$room < $count} {
      puts [format "eco: %s needs %d hold buffers, setup leaves room for %d" $pin $count $room]
      set count [expr {max($room, 0)}]
    }
    lassign [split $pin /] inst_name pin_name
    for {set index 0} {$index < $count} {incr index} {
      set name eco1_hold_${round}_${buffers_added}
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
      incr buffers_added
    }
    puts [format "eco: round %d, %s hold %.1f ps, setup %.1f ps, %d buffers" $round $pin $hold $setup $count]
  }

  foreach inst [$block getInsts] {
    if {![dict exists $standing [$inst getName]]} { lappend new_cells $inst }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $standing [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco1_maze.log -verbose 1
  for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco1_maze.log -verbose 1
  }
  extract $spef
  set lines [report_ends $ends "round $round, [llength $new_cells] buffers"]
}

foreach entry [lsort -real -index 2 $lines] {
  lassign $entry pin setup hold_fast hold_slow
  if {$hold_fast < 12 || $hold_slow < 12 || $setup < 10} {
    puts [format "eco: end %s setup %.1f hold FF %.1f SS %.1f" $pin $setup $hold_fast $hold_slow]
  }
}
check_placement -verbose
puts "eco: $swapped threshold swaps for setup, $buffers_added hold buffers on the ECO's ends"
write_db $::env(RESULTS_DIR)/eco1_3_repair.odb
