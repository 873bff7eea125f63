source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] grt_pre.tcl]
set block [ord::get_db_block]

# Hold is mended on extracted wires at both corners, by class of end, highest floor first. A class's ends within
# its floor of failing are mended to its margin. An end that this stage reads at the floor keeps its hold in
# sign-off while the floor exceeds the largest gap of its class between the two readings (make hold-gap). On the
# first layout with spare cells the gaps reached 3.0 ps at input ports, 4.5 ps at scan inputs, 6.2 ps at macro
# inputs and 10.3 ps between registers, mostly because the sign-off's extraction gives the wires 7% less
# capacitance. The largest between registers is a collar's compare_next, which the func mode's case analysis
# speeds in sign-off, so registers take a floor of 11 ps. On the layout of 2c614eb the gap at macro inputs
# reached 8.4 ps, so they take a floor of 10 ps, and on the layout of 2248688 the gap at an input port reached
# 7.8 ps, so ports take a floor of 9 ps. The margin's extra picosecond is for the wires of
# the new cells' neighbours. Ends that the repair leaves, in practice scan inputs straight from the next register,
# get a buffer of their own where setup has room. The router takes the floor as its hold margin, and the step
# from floor to margin through ROUTER_HOLD_BEYOND of the tool folder; without it ends are mended to the floor.
source [file join [file dirname [info script]] hold_classes.tcl]
set hold_args {}
if {[info exists ::env(ROUTER_HOLD_ARGS)]} { set hold_args $::env(ROUTER_HOLD_ARGS) }
set hold_buffer BUFx2_ASAP7_75t_R
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc hold_slack {} {
  return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

# points of a class's ends for a false path: the classes of make hold-buffers, with the registers as the rest
proc class_ends {class} {
  switch $class {
    port { return [list -from [all_inputs -no_clocks]] }
    scan { return [list -to [get_pins -quiet */SI]] }
    macro { return [list -to $::macro_inputs] }
  }
  error "eco: no hold class $class"
}

# Classes below their floor, each timed with the ends of the classes after it left out. With repair, each class
# is mended as it comes, and its ends that the repair leaves get a buffer of their own where setup has room.
# Returns the classes below their floor and the count of buffers added by hand.
proc hold_classes_below {repair label} {
  set first [lindex $::hold_classes 0]
  foreach {class floor margin} $::hold_classes {
    if {$class ne $first} { set_false_path -hold {*}[class_ends $class] }
  }
  set below {}
  set index 0
  foreach {class floor margin} $::hold_classes {
    if {$class ne $first} { unset_path_exceptions -hold {*}[class_ends $class] }
    set slack [hold_slack]
    puts [format "eco: %s, hold of class %s %.1f ps, floor %s ps" $label $class $slack $floor]
    if {$slack >= $floor} continue
    lappend below $class
    if {!$repair} continue
    set beyond {}
    if {[info exists ::env(ROUTER_HOLD_BEYOND)]} { set beyond [list $::env(ROUTER_HOLD_BEYOND) [expr {$margin - $floor}]] }
    repair_timing -hold -hold_margin $floor {*}$beyond -skip_cell_moves \
      -skip_placing_again -skip_pin_swap -match_cell_footprint -verbose {*}$::hold_args
    foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < 50} continue
      set name hold_end_[string map {" " _} $label]_$index
      insert_buffer -buffer_cell $::hold_buffer -load_pins $pin -buffer_name $name -net_name $name
      incr index
    }
  }
  return [list $below $index]
}

proc report_slack {label} {
  puts [format "eco: %s, setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

proc detailed_route_args {drc_report} {
  return [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
}

proc route_again {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}[detailed_route_args $drc_report]

  # antennas of the new wires
  for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    detailed_route {*}[detailed_route_args $drc_report]
  }
}

# The port delays count from the register nearest the mean clock arrival, which the constraints pick when they
# are read. The stage's own constraints keep the register that the tree stage picked on placement estimates,
# which read the input ends 7 to 13 ps from where the extracted wires put them, so the project's constraints are
# read here on the extracted layout, as the sign-off reads them on its own. The wires are read once more because
# the port loads reach the timer only with a new reading.
extract $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: port delays count from [get_full_name [lindex [at_mean_arrival clk] end]]"
report_slack "routed"

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# A port register below a clock gate cannot move to another leaf. One that still stands over the limit before the
# register mean on the extracted wires slows its leaf buffer by a threshold of the same size, which keeps the
# buffer's layout and wires. A scan chain's first register on a gated leaf of the DRAM read data stood 34 ps early.
proc slow_gated_port_leaves {pins mean limit} {
  set done {}
  foreach name $pins {
    set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
    if {$offset >= -$limit} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {[branch_source $net] eq "port" || [dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set buffer [driver_of $net]
    if {$buffer eq "NULL" || ![regexp {^(BUFx\d+f?)_ASAP7_75t_} [[$buffer getMaster] getName] -> size]} continue
    set best [[$buffer getMaster] getName]
    set best_offset $offset
    foreach candidate [list ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R] {
      set other [[ord::get_db] findMaster $candidate]
      if {$other eq "NULL"} continue
      $buffer swapMaster $other
      set now [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
      set slew [get_property [get_pins $name] slew_max_rise]
      if {$slew <= 50.0 && abs($now) < abs($best_offset) - 1.0} {
        set best $candidate
        set best_offset $now
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco: %s %+.1f ps off the register mean below a clock gate, its leaf buffer now %s, %+.1f ps" \
      $name $offset $best $best_offset]
  }
}

proc balance_macros_routed {} {
  set block [ord::get_db_block]
  set moved 0
  set changed {}
  set offsets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set buffer [driver_of [[$inst findITerm clk] getNet]]
    set gate [macro_gate $name]
    set neighbours [macro_neighbours $name]
    if {$buffer eq "NULL" || [llength $neighbours] == 0} continue
    set sum 0.0
    set early_sum 0.0
    foreach pin $neighbours {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
      set early_sum [expr {$early_sum + [get_property [get_pins $pin] arrival_min_rise]}]
    }
    set registers [expr {$sum / [llength $neighbours]}]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set offset [expr {$arrival - $registers}]
    set fast_offset [expr {[get_property [get_pins $name/clk] arrival_min_rise] - $early_sum / [llength $neighbours]}]
    set aim [expr {-5.0 - max(0.0, $fast_offset - $offset)}]
    lappend offsets $offset
    if {$offset >= -26.0 && $offset <= 10.0 && $fast_offset <= 14.0} continue
    set input [$gate findITerm CLK]
    set delay [expr {$arrival - [pin_arrival $input]}]
    set target [expr {$registers + $aim}]
    lassign [$input getAvgXY] found x y
    set best ""
    if {![string match clock_delay_* [[$input getNet] getName]] && ![string match macro_clock_channel_* [[$input getNet] getName]]} {
      set best [nearest_in_time [um $x] [um $y] port $delay $target 60.0 trunk]
    }
    set predicted 0.0
    if {$best ne "" && $best ne [[$input getNet] getName]} {
      set predicted [expr {[dict get $::tree_nets $best arrival] + $delay - $registers}]
    }
    if {$best eq "" || $best eq [[$input getNet] getName] || abs($predicted - $aim) > abs($offset - $aim) - 8.0} {
      # An early macro with no better net nearby slows its own buffer instead, and a late one behind delay
      # buffers speeds them up: the same buffer in another threshold has the same layout and pins, so no wire
      # changes.
      if {$offset < -26.0} { lappend changed {*}[slow_macro_buffer $name $buffer $registers $offset 10.0 eco] }
      if {$offset > 10.0} { speed_macro_delays $name $gate $neighbours -26.0 eco }
      continue
    }
    puts [format "eco: %s %+.1f ps from its registers (%+.1f ps at FF), from %s to %s, foretold %+.1f ps" \
      $name $offset $fast_offset [[$input getNet] getName] $best $predicted]
    lappend changed [$input getNet] [$block findNet $best]
    $input disconnect
    $input connect [$block findNet $best]
    dict set ::tree_nets $best added [expr {[dict get $::tree_nets $best added] + 1}]
    incr moved
  }
  return [list $moved [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $changed]
}

# Port budgets count from the register mean. The tree was balanced on estimates, and a port register that
# still stands over 15 ps from the mean on the extracted wires moves to the leaf nearby that brings it closest.
# Likewise a macro that stands outside 26 ps before to 10 ps after the registers it exchanges data with (the
# limits are 30 and 20) takes its clock gate's input from the trunk net nearby, within 60 um, that brings it
# nearest to 5 ps before them, if that gains 8 ps or more. The late side is the tighter one, and a macro is judged
# on its early arrivals too, which stand for FF, because a macro behind its gate can stand up to 14 ps later
# there than at SS. Such a macro aims that much earlier.
# The two clock nets of each move are routed again, and a second pass mends what the new wires moved.
for {set pass 1} {$pass <= 2} {incr pass} {
  set mean [register_latency]
  read_tree_nets
  global_route -start_incremental
  set port_pins [port_register_pins]
  lassign [balance_port_registers $port_pins $mean 15.0] moved spread changed
  puts [format "eco: pass %d, %d port registers moved to another leaf, from up to %.1f ps off the register mean of %.1f ps" \
    $pass $moved $spread $mean]
  slow_gated_port_leaves $port_pins $mean 15.0
  lassign [balance_macros_routed] macros_moved earliest latest macro_changed
  puts [format "eco: pass %d, %d macro clock gates moved to another tree net; macros stood %.1f to %.1f ps from their registers" \
    $pass $macros_moved $earliest $latest]
  lappend changed {*}$macro_changed
  if {[llength $changed] == 0} {
    global_route -end_incremental
    break
  }
  set nets {}
  foreach net $changed { dict set nets [$net getName] $net }
  route_again [dict values $nets] $drc_report
  extract $spef
  report_slack "clock pass $pass"
}

# The sign-off bounds the slew at every register clock pin at 60 ps at TT, which the flow does not time. The slow
# corner's slew is the larger, so pins over 60 ps at SS are mended here, and spare flops are counted with the
# registers. On the layout of 2c614eb a BUFx2 leaf buffer gave eleven registers 93 ps, and spare flops 90 um from
# their leaf buffer 69 ps. A leaf buffer below BUFx10 with a register over the limit takes the BUFx10 of its
# threshold, which is placed near its old place. A spare flop over the limit gets a clock buffer beside it, since
# no path times a spare flop. The spare flops on the leaf of a port register still over 15 ps late move to the
# nearest leaf of a large buffer and get one too, since their wire delays that register: a scan chain's first
# register shared its leaf with two spare flops 43 um away and stood 33 ps late.
proc nearest_leaf {iterm source avoid} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name data} $::tree_nets {
    if {[dict exists $avoid $name] || ![dict get $data leaf] || [dict get $data source] ne $source} continue
    if {[dict get $data added] >= 4 || [drive_strength [driver_of [[ord::get_db_block] findNet $name]]] < 10} continue
    set distance [expr {abs([dict get $data x] - [um $x]) + abs([dict get $data y] - [um $y])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc mend_clock_leaves {port_pins mean slew_limit late_limit} {
  set block [ord::get_db_block]
  set slow_leaves {}
  set spares {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [get_property $pin slew_max_rise] <= $slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match spare_* [[$iterm getInst] getName]]} {
      dict set spares [[$iterm getInst] getName] stay
    } else {
      dict set slow_leaves [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set late_leaves {}
  foreach name $port_pins {
    if {[get_property [get_pins $name] arrival_max_rise] - $mean <= $late_limit} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    dict lappend late_leaves [$net getName] $name
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        dict set spares [[$iterm getInst] getName] move
      }
    }
  }

  set changed {}
  set placed {}
  set index 0
  dict for {name action} $spares {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    if {$action eq "move"} {
      set target [nearest_leaf $iterm [branch_source $net] [dict merge $late_leaves [dict create [$net getName] 1]]]
      if {$target ne ""} {
        puts "eco: $name/CLK from [$net getName] to $target"
        $iterm disconnect
        $iterm connect [$block findNet $target]
        dict set ::tree_nets $target added [expr {[dict get $::tree_nets $target added] + 1}]
        lappend changed $net
        set net [$block findNet $target]
      }
    }
    set buffer [insert_delay $inst CLK clock_spare_$index]
    $inst setDoNotTouch 1
    puts "eco: $name/CLK behind [$buffer getName] on [$net getName]"
    lappend placed $buffer
    lappend changed $net [[$buffer findITerm Y] getNet]
    incr index
  }

  # A late port register that no other leaf took speeds its leaf buffer, and then the buffer before it, by a larger
  # size of the same threshold. A scan chain's first register on a gated leaf stood 39 ps late behind a BUFx5
  # with an input slew of 81 ps.
  set resized 0
  dict for {name pins} $late_leaves {
    set net [$block findNet $name]
    foreach buffer [list [driver_of $net] [driver_of [[[driver_of $net] findITerm A] getNet]]] {
      set offset [late_offset $pins $mean]
      if {$offset <= $late_limit || $buffer eq "NULL"} break
      set master [[$buffer getMaster] getName]
      if {![regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} $master -> threshold]} break
      set best $master
      set best_offset $offset
      foreach size {BUFx10 BUFx12f BUFx16f} {
        if {[drive_strength $buffer] >= [string range [string trimright $size f] 4 end]} continue
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$threshold]
        set now [late_offset $pins $mean]
        if {abs($now) < abs($best_offset) - 1.0} {
          set best ${size}_ASAP7_75t_$threshold
          set best_offset $now
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
      if {$best eq $master} continue
      $buffer swapMaster [[ord::get_db] findMaster $best]
      puts [format "eco: leaf %s %+.1f ps late, %s now %s, %+.1f ps" $name $offset [$buffer getName] $best $best_offset]
      lappend placed $buffer
      lappend changed [[$buffer findITerm A] getNet] [output_net $buffer]
      incr resized
    }
  }

  dict for {name net} $slow_leaves {
    set buffer [driver_of $net]
    if {$buffer eq "NULL" || [drive_strength $buffer] >= 10} {
      puts "eco: leaf $name stays over the clock slew limit"
      continue
    }
    regexp {_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> threshold
    set old [[$buffer getMaster] getName]
    $buffer swapMaster [[ord::get_db] findMaster BUFx10_ASAP7_75t_$threshold]
    puts "eco: leaf $name, its buffer $old now BUFx10_ASAP7_75t_$threshold"
    lappend placed $buffer
    lappend changed [[$buffer findITerm A] getNet] $net
    incr resized
  }
  return [list $changed $placed [dict size $spares] $resized]
}

# A register whose setup still misses after a round of repair borrows time from the paths that it starts: it gets
# a delay buffer on its own clock pin, where those paths and the hold at its data input have room for the buffer's
# delay. The round's hold repair then mends its scan input. On the layout of the recent-key table the last miss
# was a collar's mismatch register behind a write-combining macro, 13.3 ps short after three rounds, which starts
# paths with 305 ps to spare. Port registers keep their place in the port budget. Returns the new buffers.
proc delay_short_captures {port_pins hold_floor} {
  set block [ord::get_db_block]
  set step $::delay_step
  set ports {}
  foreach pin $port_pins {
    dict set ports [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getName] 1
  }
  set buffers {}
  set index [llength [get_cells -quiet clock_borrow_*]]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[get_property $end direction] ne "input"} continue
    set inst [[sta::sta_to_db_pin $end] getInst]
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![is_register_clock $clock] || [dict exists $ports $name] || [dict exists $buffers $name]} {
      continue
    }
    if {[get_name $end] ne "D"} continue
    set start_slack [get_property [get_pins $name/QN] slack_max]
    set hold [get_property $end slack_min]
    if {$start_slack < $step + 10.0 || $hold < $step + $hold_floor} {
      puts [format "eco: %s %.1f ps short, starts paths with %.1f ps, hold %.1f ps: stays" $name $slack $start_slack $hold]
      continue
    }
    set buffer [insert_delay $inst CLK clock_borrow_$index]
    puts [format "eco: %s %.1f ps short, starts paths with %.1f ps, behind %s" $name $slack $start_slack [$buffer getName]]
    dict set buffers $name $buffer
    incr index
  }
  return [dict values $buffers]
}

proc late_offset {pins mean} {
  set worst -1e9
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] arrival_max_rise] - $mean)}]
  }
  return $worst
}

set mean [register_latency]
read_tree_nets
lassign [mend_clock_leaves [port_register_pins] $mean 60.0 15.0] changed placed spare_count resized
if {[llength $changed]} {
  global_route -start_incremental
  if {[llength $placed]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $placed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach net $changed { dict set nets [$net getName] $net }
  route_again [dict values $nets] $drc_report
  extract $spef
  report_slack "clock leaves"
}
set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max_rise])}]
  }
}
puts [format "eco: %d spare flops with a clock buffer and %d leaf buffers resized, register clock slew now at most %.1f ps" \
  $spare_count $resized $worst_clock_slew]

set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} { lappend macro_inputs $pin }
  }
}

remove_fillers
set buffers_added 0
set round 0

# Setup misses of a few picoseconds are mended in the first round, on the extracted wires, by threshold swaps
# and sizes, with the clock tree left as it is, and again in a later round where the hold repair left a miss. A cell of another threshold has the same layout and pins, so its
# wires stay; a resized cell is legalized near its place and its nets are routed again, as are those of a hold
# buffer that the repair may add on the way.
set setup_swapped 0
set setup_resized 0
set borrowed 0
set mend_setup [expr {[sta::worst_slack -max -corner slow] < 0}]
lassign [hold_classes_below 0 routed] below

# A long net that the placement estimates left within the slew limit can exceed it on the extracted wires, such
# as a flop's 285 um net to a large inverter of the write-data slice at 411 ps against 320. Such nets are buffered
# in the first round, with a margin of 10% for the sign-off's own extraction.
set mend_slew [expr {[sta::max_slew_violation_count] > 0}]
puts "eco: routed, [sta::max_slew_violation_count] pins over their slew limit"

while {([llength $below] || $mend_setup || $mend_slew) && $round < 3} {
  incr round

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  if {$mend_slew} {
    repair_design -slew_margin 10 -verbose
    puts "eco: round $round, [sta::max_slew_violation_count] pins over their slew limit after the repair of slew"
    set mend_slew 0
  }

  if {$mend_setup} {
    repair_timing -setup -sequence {vt_swap size} -setup_margin 2 -skip_last_gasp -verbose
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} continue
      if {[same_layout [dict get $before $name] [[$inst getMaster] getName]]} {
        incr setup_swapped
      } else {
        incr setup_resized
      }
    }
    report_slack "round $round, after $setup_swapped threshold swaps and $setup_resized sizes"
    set mend_setup 0
  }

  if {$round > 1 && [sta::worst_slack -max -corner slow] < 0} {
    set borrowed [expr {$borrowed + [llength [delay_short_captures [port_register_pins] 11.0]]}]
    report_slack "round $round, $borrowed registers borrowing"
  }

  # Cells that stood before the round in the same layout are locked, so that legalization moves only the new and
  # the resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [same_layout [dict get $before $name] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  lassign [hold_classes_below 1 "round $round"] missed index

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a new or resized cell are removed and routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    if {[dict exists $before $name] && [same_layout [dict get $before $name] [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} { incr buffers_added }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts "eco: round $round, [dict size $touched] nets to route again, $index ends buffered by hand"
  route_again [dict values $touched] $drc_report
  extract $spef
  report_slack "round $round"
  lassign [hold_classes_below 0 "round $round, routed again"] below
  set mend_setup [expr {[sta::worst_slack -max -corner slow] < 0}]
  set mend_slew [expr {[sta::max_slew_violation_count] > 0}]
}

# Routing a round's nets again can leave a single path tens of picoseconds short, where a resized cell's or a hold
# buffer's new wire detours: on the layout of 2c614eb one endpoint stood at -40.9 ps after the third round. Threshold
# swaps change no wire, so a last repair with swaps alone mends such a path without another route.
if {[sta::worst_slack -max -corner slow] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence {vt_swap} -setup_margin 2 -skip_last_gasp -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} { incr setup_swapped }
  }
  report_slack "last threshold swaps"
  lassign [hold_classes_below 0 "last threshold swaps"] below
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: $setup_swapped threshold swaps and $setup_resized sizes for setup, $borrowed registers borrowing, $round rounds,\
  $buffers_added buffers added"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
