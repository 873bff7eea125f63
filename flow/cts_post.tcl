source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]

# a clock net fed from the port through buffers alone, with no clock gate on the way
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# the tree net one buffer nearer the root, or the same net at the root
proc level_above {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
  return [[$driver findITerm A] getNet]
}

# Each spare flop hangs on an ungated leaf before any branch is balanced, so that the balance sees its load, at
# most two on one leaf, by the distance from its clock pin to the leaf's nearest pin. The flops furthest from
# every leaf choose first, so that no near flop takes the only leaf within their reach. Every spare cell is then
# held as it stands, so that no later repair or placement changes it.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} continue
  set points {}
  set registers 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
    incr registers [is_register_clock $iterm]
  }
  if {$registers} { dict set leaves [$net getName] $points }
}

set choices {}
foreach inst $::spare_flops {
  lassign [[$inst findITerm CLK] getAvgXY] found px py
  set distances {}
  dict for {name points} $leaves {
    set nearest -1
    foreach {x y} $points {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    lappend distances [list $name $nearest]
  }
  set distances [lsort -integer -index 1 $distances]
  lappend choices [list [$inst getName] [lindex $distances 0 1] $distances]
}
set hung {}
set leaf_of {}
set farthest 0
foreach choice [lsort -integer -decreasing -index 1 $choices] {
  lassign $choice flop nearest distances
  foreach entry $distances {
    lassign $entry leaf distance
    if {[dict exists $hung $leaf] && [dict get $hung $leaf] >= 2} continue
    [[$block findInst $flop] findITerm CLK] connect [$block findNet $leaf]
    dict set leaf_of $flop $leaf
    dict incr hung $leaf
    set farthest [expr {max($farthest, $distance)}]
    break
  }
}
if {[dict size $leaf_of] != [llength $::spare_flops]} {
  error "clock: [expr {[llength $::spare_flops] - [dict size $leaf_of]}] spare flops found no ungated leaf"
}
set_dont_touch [get_cells spare_*]
puts [format "clock: %d spare flops hung on %d ungated leaves, up to %.1f um from a pin of their leaf" \
  [llength $::spare_flops] [dict size $hung] [um $farthest]]

estimate_parasitics -placement
set mean [register_latency]

# Leaf buffers drive register clock pins, and the nets that feed them are the taps one level above.
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} continue
  set tap [[$inst findITerm A] getNet]
  set driver [driver_of $tap]
  if {$driver ne "NULL" && [ungated $tap]} {
    dict set taps [$tap getName] [$driver getLocation]
  }
}

# Every macro gets its own clock buffer beside its clock pin, between its clock gate and the pin, since the gate
# is not sized for the macro's 25 fF. The gate is the faster ICGx2 in SLVT, since gate and buffer together
# come between the tap and the macro, and it stands beside the buffer and takes its clock from the tap whose
# driver stands nearest. The buffer gives the macro the slew of a leaf. The wire from the tap to a channel between
# macros can be long, so a macro still clocked over 10 ps after the registers moves its gate one level nearer the
# root, up to three times.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set buffer_width [um [$buffer_master getWidth]]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set macro_gates {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name gate_name original
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best $original
  set best_distance 0
  dict for {net location} $taps {
    lassign $location lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq $original || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set gated [$pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  [$buffer findITerm A] connect $gated
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect [$block findNet $best]

  # pins on the left edge, or on the right one when mirrored, with the channel beyond
  set gate_width [um [[$gate getMaster] getWidth]]
  if {[$inst getOrient] eq "MY"} {
    set bx [expr {[um [[$inst getBBox] xMax]] + 1.6}]
    set gx [expr {$bx + $buffer_width}]
  } else {
    set bx [expr {[um [[$inst getBBox] xMin]] - 1.6 - $buffer_width}]
    set gx [expr {$bx - $gate_width}]
  }
  $buffer setLocation [dbu $bx] [dbu [expr {[um $py] - 0.27}]]
  $buffer setPlacementStatus PLACED
  $gate setLocation [dbu $gx] [dbu [expr {[um $py] - 0.27}]]
  $gate setPlacementStatus PLACED
  lappend macro_gates [list $name $gate]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

set moved 0
for {set round 0} {$round < 3} {incr round} {
  set late 0
  foreach entry $macro_gates {
    lassign $entry name gate
    if {[get_property [get_pins $name/clk] arrival_max_rise] - $mean <= 10.0} continue
    set input [clock_input $gate]
    set above [level_above [$input getNet]]
    if {$above eq [$input getNet]} continue
    $input disconnect
    $input connect $above
    incr late
  }
  if {$late == 0} break
  incr moved $late
  estimate_parasitics -placement
}

# A wire's delay does not scale with the corner as a cell's does, so a macro whose gate hangs far out on a long
# tree net comes out later at FF, relative to its registers, than at SS (specification, section Macro clock
# branches). The gates that face one channel between macros share a channel buffer beside them once any of them
# stands more than 60 um from the driver of its net. The buffer hangs on the tree net, among the gates' own nets
# and one level above each, that brings the gates nearest their aim at SS and at FF alike. A net driven by less
# than BUFx6 gets a BUFx12f for its driver, since three channel buffers on one BUFx2 once gave its net 36 fF and a
# slew of 201 ps, and its whole branch came 75 ps late.
set channel_reach 60.0
set channel_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set late_mean [register_latency arrival_max_rise]
set early_mean [register_latency arrival_min_rise]
set groups {}
foreach entry $macro_gates {
  lassign $entry name gate
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex [lindex $groups $index] 0] first_name first_gate first_x first_y
    if {abs($x - $first_x) <= [dbu 15.0] && abs($y - $first_y) <= [dbu 60.0]} {
      lset groups $index end+1 [list $name $gate $x $y]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list [list $name $gate $x $y]] }
}

set channels 0
foreach group $groups {
  set reach 0.0
  set sum_x 0.0
  set sum_y 0.0
  set hung 0
  set sources {}
  foreach member $group {
    lassign $member name gate x y
    set net [[$gate findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [[output_iterm $driver] getAvgXY] found dx dy
    set reach [expr {max($reach, [um [expr {abs($dx - $x) + abs($dy - $y)}]])}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr hung
    dict set sources [$net getName] $net
    set above [level_above $net]
    dict set sources [$above getName] $above
  }
  if {$reach <= $channel_reach} continue
  set cx [expr {$sum_x / $hung}]
  set cy [expr {$sum_y / $hung}]

  # aim of the gates' clock inputs at each corner, from the gate and buffer delays behind them
  set late_aim 0.0
  set early_aim 0.0
  foreach member $group {
    lassign $member name gate
    set input [get_pins [$gate getName]/CLK]
    set pin [get_pins $name/clk]
    set late_aim [expr {$late_aim + $late_mean - 5.0 - ([get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise])}]
    set early_aim [expr {$early_aim + $early_mean - 5.0 - ([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise])}]
  }
  set late_aim [expr {$late_aim / [llength $group]}]
  set early_aim [expr {$early_aim / [llength $group]}]

  set best ""
  dict for {source net} $sources {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set output [output_iterm $driver]
    lassign [$output getAvgXY] found dx dy
    set length [um [expr {abs($dx - $cx) + abs($dy - $cy)}]]
    set wire [channel_wire $length]
    set pin [get_pins [$driver getName]/[[$output getMTerm] getName]]
    set late [expr {[get_property $pin arrival_max_rise] + $wire + $::channel_delay_late}]
    set early [expr {[get_property $pin arrival_min_rise] + $wire + $::channel_delay_early}]
    set cost [expr {max(abs($late - $late_aim), abs($early - $early_aim))}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_late $late
      set best_early $early
      set best_length $length
    }
  }

  set driver [driver_of $best]
  if {[drive_strength $driver] < 6} {
    puts "clock: [$driver getName] from [[$driver getMaster] getName] to [$channel_master getName] for channel buffer $channels"
    $driver swapMaster $channel_master
  }
  set buffer [odb::dbInst_create $block $channel_master clock_channel_$channels]
  set net [odb::dbNet_create $block macro_clock_channel_$channels]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach member $group {
    set input [[lindex $member 1] findITerm CLK]
    $input disconnect
    $input connect $net
  }
  $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: channel buffer %d for %d macro clock gates up to %.0f um from their drivers, on %s %.0f um away, foretold %+.1f ps at SS and %+.1f ps at FF from the aim" \
    $channels [llength $group] $reach [$best getName] $best_length [expr {$best_late - $late_aim}] [expr {$best_early - $early_aim}]]
  incr channels
}
if {$channels} {
  detailed_placement
  estimate_parasitics -placement
}

# The tree builder balances gated branches coarsely, and their registers can come 50 ps and more after the rest.
# A clock gate whose registers are clocked over 20 ps after the register mean takes its clock one level nearer
# the root, which is about one buffer earlier.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [gates_macro $inst]} continue
  set pins [branch_registers [output_net $inst]]
  if {[llength $pins] == 0} continue
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  if {$sum / [llength $pins] - $mean <= 20.0} continue
  set input [$inst findITerm CLK]
  set above [level_above [$input getNet]]
  if {$above eq [$input getNet]} continue
  $input disconnect
  $input connect $above
  incr gates_moved
}
if {$gates_moved} { estimate_parasitics -placement }
puts "clock: $gates_moved clock gates moved up a level"

set offsets {}
set slews {}
foreach entry $macro_gates {
  lassign $entry name gate
  lappend offsets [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
  lappend slews [get_property [get_pins $name/clk] slew_max_rise]
}
puts [format "clock: %d macro clock gates and buffers, %d moves up a level; macros %.1f to %.1f ps from the register mean of %.1f ps, slew %.1f to %.1f ps" \
  [llength $macro_gates] $moved [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]

# port budgets follow the built tree, and repair works against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Placement estimates miss the detours of clock wires around the macros, and the registers in the strip under
# the candidate line macros came out 40 ps late once routed. The layout is therefore routed globally once here,
# and branches, port registers and macros are balanced on its estimates. Leaf buffers are not simply moved up a
# level: that loaded small buffers higher in the tree and left whole branches 100 ps late.
source [file join [file dirname [info script]] grt_pre.tcl]
global_route
estimate_parasitics -global_routing

set entries {}
foreach entry $macro_gates {
  lassign $entry name gate
  lappend entries [list $name $gate [macro_neighbours $name]]
}

# Moved branches are routed again before anything else is judged. The timer already shows a reconnected branch
# at its new place, so a foretold shift added to it would count twice.
set mean [register_latency]
read_tree_nets
global_route -start_incremental
lassign [balance_branches $mean] branches_moved
global_route -end_incremental
estimate_parasitics -global_routing
set ::branch_shift {}
puts "clock: after a global route, $branches_moved branches moved to another tree net"

# Every arrival below is read before a buffer is added, with the foretold change of each gate.
set mean [register_latency]
read_tree_nets
lassign [delay_early_gates $mean] gate_plan gate_spread

lassign [balance_port_registers [port_register_pins] $mean] moved spread
puts [format "clock: after a global route, %d port registers moved to another leaf, from up to %.1f ps off the register mean" \
  $moved $spread]

lassign [balance_macros $entries 60.0] moved spread changed moved_macros
puts [format "clock: after a global route, %d macro clock gates moved to another tree net, from up to %.1f ps off their registers" \
  $moved $spread]
set macro_plan [delay_early_macros $entries $moved_macros]

set gate_delays [add_delays $gate_plan]
set macro_delays [add_delays $macro_plan]
detailed_placement
puts [format "clock: %d delay buffers at %d gates and leaves up to %.1f ps early, %d delay buffers at %d macros" $gate_delays \
  [llength $gate_plan] $gate_spread $macro_delays [llength $macro_plan]]
