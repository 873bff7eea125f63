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

# clock pin of a register, spare flops aside, since no balance step counts them
proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]
    && ![string match spare_* [$inst getName]]}]
}

# the clock input of a tree cell, a buffer's A or a clock gate's CLK
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# the clock gate in front of a macro, behind its clock buffer once that is in
proc macro_gate {name} {
  set driver [driver_of [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "clock: no clock gate in front of macro $name"
  }
  return $driver
}

# whether a clock gate clocks a macro, directly or through the macro's clock buffer
proc gates_macro {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [string match macro_clock_buffer_* [$load getName]]} { return 1 }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_arrival {iterm {property arrival_max_rise}} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
}

# Mean clock arrival at the registers, from every tenth clock pin. With both corners loaded the late arrival is
# the SS one and the early arrival stands for FF.
proc register_latency {{property arrival_max_rise}} {
  set sum 0.0
  set count 0
  set step 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[incr step] % 10} continue
    set arrival [pin_arrival [$inst findITerm CLK] $property]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

# Delay of an M5 wire of a given length in um into one BUFx12f, in ps, and of that buffer into a channel's gates,
# late at SS and early at FF. The buffer's delay falls to 0.56 of its SS value at FF, the wire's not at all. The
# wire's resistance (kilohm per um) and capacitance (fF per um) are the platform's set_layer_rc values for M5, and
# the load is the input of BUFx12f_ASAP7_75t_SL in the SS library (fF).
set ::channel_wire_resistance 0.0193005
set ::channel_wire_capacitance 0.171593
set ::channel_buffer_input 2.33881
proc channel_wire {length} {
  set resistance [expr {$::channel_wire_resistance * $length}]
  return [expr {$resistance * (0.5 * $::channel_wire_capacitance * $length + $::channel_buffer_input)}]
}
set ::channel_delay_late 21.0
set ::channel_delay_early 11.5

# clock source of a tree net: the port, or the clock gate that its branch hangs from
proc branch_source {net} {
  set name [$net getName]
  if {[info exists ::branch_sources($name)]} { return $::branch_sources($name) }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set source port
  } elseif {![string match BUF* [[$driver getMaster] getName]]} {
    set source [$driver getName]
  } elseif {[[$driver findITerm A] getNet] eq "NULL"} {
    set source none
  } else {
    set source [branch_source [[$driver findITerm A] getNet]]
  }
  set ::branch_sources($name) $source
  return $source
}

# Change of arrival foretold below branches that moved to another tree net, by the name of the net that each
# drives. It stays empty where the arrivals are timed afresh.
set ::branch_shift {}
proc shift_of {net} {
  set shift 0.0
  while {$net ne "NULL"} {
    if {[dict exists $::branch_shift [$net getName]]} {
      set shift [expr {$shift + [dict get $::branch_shift [$net getName]]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $shift
}

# Tree nets by mean arrival at their loads, from up to eight of them, with the place of their driver. Leaf nets
# are those that clock registers.
proc read_tree_nets {} {
  array unset ::branch_sources
  set ::tree_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    if {[string match ICG* $master] && [gates_macro $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[string match macro_clock_* [$net getName]] || [string match clock_delay_* [$net getName]]} continue
    set arrivals {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
      if {[is_register_clock $iterm]} {
        set leaf 1
      }
      if {[llength $arrivals] < 8} { lappend arrivals [pin_arrival $iterm] }
    }
    if {[llength $arrivals] == 0} continue
    lassign [$inst getLocation] x y
    dict set ::tree_nets [$net getName] [dict create arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      x [um $x] y [um $y] leaf $leaf source [branch_source $net] added 0]
  }
}

# The tree net of one branch, near a point, whose arrival plus a given delay lies closest to a target, of a
# kind: leaf, trunk (no leaf) or any. A micron away counts as a tenth of a picosecond, and a net takes at most
# four new loads.
proc nearest_in_time {x y source delay target reach kind} {
  set best ""
  set best_cost 0
  dict for {name data} $::tree_nets {
    if {[dict get $data source] ne $source || [dict get $data added] >= 4} continue
    if {($kind eq "leaf" && ![dict get $data leaf]) || ($kind eq "trunk" && [dict get $data leaf])} continue
    set distance [expr {abs([dict get $data x] - $x) + abs([dict get $data y] - $y)}]
    if {$distance > $reach} continue
    set cost [expr {abs([dict get $data arrival] + $delay - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}

proc register_clock_pin {pin} {
  set clock [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
  if {[llength $clock] && [get_property $clock is_register_clock]} { return $clock }
  return ""
}

# registers behind the inputs and ahead of the outputs, the clock and the test enables aside
proc port_register_pins {} {
  set pins {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk scan_en test_mode}} continue
    foreach end [get_fanout -from $port -endpoints_only] {
      set clock [register_clock_pin $end]
      if {$clock ne ""} { dict set pins [get_full_name $clock] 1 }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set pins [get_full_name $start] 1 }
    }
  }
  return [dict keys $pins]
}

# Port budgets count from the register mean, so a port register over a limit (10 ps unless given) from it moves
# to the leaf net nearby whose registers are clocked closest to the mean. A leaf net takes at most four new loads,
# and the late port registers stand in whole leaves, such as the input stream's along the west edge, 24 to a leaf
# and up to 28 ps after the mean. So a leaf whose registers are at least half port registers, and whose mean is over
# the limit, takes its buffer's clock from the tree net within 60 um that brings the leaf nearest the mean, as a
# branch does. A leaf that moved or took a leaf is neither moved nor taken again, since arrivals are read before
# the moves. Leaves with delay buffers to come are left to them. Returns the count of registers moved, the largest
# offset before the moves, and the nets that changed.
proc balance_port_registers {pins mean {limit 10.0}} {
  set block [ord::get_db_block]
  set moved 0
  set spread 0.0
  set changed {}
  set leaves {}
  foreach name $pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    dict lappend leaves [$net getName] $name
    set offset [expr {[get_property [get_pins $name] arrival_max_rise] + [shift_of $net] - $mean}]
    set spread [expr {max($spread, abs($offset))}]
  }

  # whole leaves
  set whole {}
  dict for {leaf names} $leaves {
    set net [$block findNet $leaf]
    set registers [leaf_registers $net]
    set driver [driver_of $net]
    if {[llength $names] * 2 < [llength $registers] || ![dict exists $::tree_nets $leaf] || $driver eq "NULL"
        || ![string match BUF* [[$driver getMaster] getName]] || [dict exists $::branch_shift $leaf]
        || [dict get $::tree_nets $leaf added] > 0} continue
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set input [$driver findITerm A]
    set parent [$input getNet]
    set delay [expr {$sum / [llength $registers] - [pin_arrival $input]}]
    set offset [expr {$sum / [llength $registers] + [shift_of $net] - $mean}]
    if {abs($offset) <= $limit} continue
    lassign [$driver getLocation] x y
    set best ""
    set best_cost 0
    dict for {candidate data} $::tree_nets {
      if {$candidate eq $leaf || $candidate eq [$parent getName] || [dict exists $whole $candidate]
          || [dict get $data source] ne [dict get $::tree_nets $leaf source] || [dict get $data added] >= 4} continue
      set distance [expr {abs([dict get $data x] - [um $x]) + abs([dict get $data y] - [um $y])}]
      if {$distance > 60.0} continue
      set predicted [expr {[dict get $data arrival] + [shift_of [$block findNet $candidate]] + $delay - $mean}]
      set cost [expr {abs($predicted) + 0.1 * $distance}]
      if {$best ne "" && $cost >= $best_cost} continue
      if {[lies_below [$block findNet $candidate] $leaf]} continue
      set best $candidate
      set best_cost $cost
      set best_predicted $predicted
    }
    if {$best eq "" || abs($best_predicted) > abs($offset) - 8.0} continue
    puts [format "clock: leaf %s with %d port registers of %d %+.1f ps off the mean, from %s to %s, foretold %+.1f ps" \
      $leaf [llength $names] [llength $registers] $offset [$parent getName] $best $best_predicted]
    $input disconnect
    $input connect [$block findNet $best]
    dict set ::tree_nets $best added [expr {[dict get $::tree_nets $best added] + 1}]
    lappend changed $parent [$block findNet $best]
    incr moved [llength $names]
    dict set whole $leaf 1
  }

  # single registers
  dict for {leaf names} $leaves {
    if {[dict exists $whole $leaf]} continue
    foreach name $names {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      set arrival [expr {[get_property [get_pins $name] arrival_max_rise] + [shift_of $net]}]
      set offset [expr {$arrival - $mean}]
      if {abs($offset) <= $limit || ![dict exists $::tree_nets [$net getName]]} continue
      set own [dict get $::tree_nets [$net getName]]
      lassign [$iterm getAvgXY] found x y
      set target [nearest_in_time [um $x] [um $y] [dict get $own source] [expr {$arrival - [dict get $own arrival]}] \
        $mean 40.0 leaf]
      if {$target eq "" || $target eq [$net getName]} continue
      set predicted [expr {[dict get $::tree_nets $target arrival] + $arrival - [dict get $own arrival]}]
      if {abs($predicted - $mean) > abs($offset) - 8.0} continue
      $iterm disconnect
      $iterm connect [$block findNet $target]
      dict set ::tree_nets $target added [expr {[dict get $::tree_nets $target added] + 1}]
      lappend changed $net [$block findNet $target]
      incr moved
    }
  }
  return [list $moved $spread $changed]
}

# registers that a macro exchanges data with
proc macro_neighbours {name} {
  set neighbours {}
  foreach pin [get_pins $name/*] {
    if {[get_name $pin] eq "clk" || [get_property $pin direction] ne "input"} continue
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set neighbours [get_full_name $start] 1 }
    }
  }
  foreach end [get_fanout -from [get_pins $name/rd_out*] -endpoints_only] {
    set clock [register_clock_pin $end]
    if {$clock ne ""} { dict set neighbours [get_full_name $clock] 1 }
  }
  return [dict keys $neighbours]
}

# A macro over 10 ps after the registers that it exchanges data with takes its clock gate's clock from the trunk net
# nearby that brings it closest to 10 ps before them. Macros are aimed early because their read paths are the
# long ones. Early macros are delayed instead. Entries are the macro's name, its clock gate and its neighbours.
# Returns the count of moves, the largest offset before them, the nets that changed and the macros that moved.
proc balance_macros {entries reach} {
  set block [ord::get_db_block]
  set moved {}
  set spread 0.0
  set changed {}
  foreach entry $entries {
    lassign $entry name buffer neighbours
    if {[llength $neighbours] == 0} continue
    set registers [neighbour_arrival $neighbours]
    set target [expr {$registers - 10.0}]
    set input [clock_input $buffer]
    set net [$input getNet]
    set shift [shift_of $net]
    set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $shift}]
    set delay [expr {$arrival - [pin_arrival $input] - $shift}]
    set offset [expr {$arrival - $registers}]
    set spread [expr {max($spread, abs($offset))}]
    if {$offset <= 10.0 || [string match clock_delay_* [$net getName]] || [string match macro_clock_channel_* [$net getName]]} continue
    lassign [$input getAvgXY] found x y
    set best [nearest_in_time [um $x] [um $y] port $delay $target $reach trunk]
    if {$best eq "" || $best eq [$net getName]
        || abs([dict get $::tree_nets $best arrival] + $delay - $target) > abs($arrival - $target) - 5.0} continue
    puts [format "clock: %s %+.1f ps from its registers, from %s to %s, foretold %+.1f ps" $name $offset \
      [$net getName] $best [expr {[dict get $::tree_nets $best arrival] + $delay - $registers}]]
    $input disconnect
    $input connect [$block findNet $best]
    dict set ::tree_nets $best added [expr {[dict get $::tree_nets $best added] + 1}]
    lappend changed $net [$block findNet $best]
    lappend moved $name
  }
  return [list [llength $moved] $spread $changed $moved]
}

# mean clock arrival of a macro's neighbours, with the foretold change of their branches
proc neighbour_arrival {neighbours} {
  set sum 0.0
  foreach pin $neighbours {
    set register [get_pins $pin]
    set sum [expr {$sum + [get_property $register arrival_max_rise] + [shift_of [[sta::sta_to_db_pin $register] getNet]]}]
  }
  return [expr {$sum / [llength $neighbours]}]
}

# cells that differ only in threshold: the same name but for the suffix _R, _L or _SL
proc same_layout {a b} {
  regsub {_(R|L|SL)$} $a {} a
  regsub {_(R|L|SL)$} $b {} b
  return [expr {$a eq $b}]
}

# An early macro slows its own clock buffer: first the same buffer in a higher threshold, which has the same layout
# and pins, then a smaller buffer at the same place, whose nets are routed again. The choice is the one that
# brings the macro nearest to 5 ps before its registers, no later than a given bound after them, with a clock
# slew of 50 ps at most. Returns the nets to route again.
proc slow_macro_buffer {name buffer registers offset late label} {
  set master [[$buffer getMaster] getName]
  regexp {^(BUFx\d+f?)_ASAP7_75t_} $master -> size
  set best $master
  set best_offset $offset
  foreach candidate [list ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R BUFx6f_ASAP7_75t_R] {
    set other [[ord::get_db] findMaster $candidate]
    if {$other eq "NULL"} continue
    $buffer swapMaster $other
    set now [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $registers}]
    set slew [get_property [get_pins $name/clk] slew_max_rise]
    if {$now <= $late && $slew <= 50.0 && abs($now + 5.0) < abs($best_offset + 5.0) - 1.0} {
      set best $candidate
      set best_offset $now
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "%s: %s %+.1f ps from its registers, its clock buffer now %s, %+.1f ps" $label $name $offset $best \
    $best_offset]
  if {[same_layout $master $best]} { return {} }
  return [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
}

# registers under a clock net, through the buffers of its branch
proc branch_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register_clock $iterm]} {
        lappend pins [$inst getName]/CLK
      } elseif {[string match BUF* $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $pins
}

# registers that a leaf net clocks directly
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      lappend pins [[$iterm getInst] getName]/CLK
    }
  }
  return $pins
}

# A clock input gets a delay buffer in front of it, beside the pin, on a net of its own. Returns the buffer.
proc insert_delay {inst pin name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_buffer]
  set iterm [$inst findITerm $pin]
  set source [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set ::delay_buffer BUFx2_ASAP7_75t_R
set ::delay_step 27.0
set ::delay_count 0

# The tree builder hangs clock gates high in the tree with short branches below them, and balances them coarsely:
# the gates of the capture registers behind the bucket and write-combining reads came out 56 ps early once routed,
# and made the worst setup paths. Some leaves came out 40 ps early too. A gate or a leaf buffer whose registers
# are clocked over 15 ps before the register mean gets delay buffers in front of its clock input, one for each
# 27 ps that a buffer adds once routed, rather than a tap elsewhere, so that no other branch changes. The estimates after global routing foretell the routed offsets of
# the branches within a few picoseconds, but not the delay of buffers added after it, so the change is foretold
# from the routed delay of one buffer. Returns the buffers to add, as the cell, its pin and a count, and the
# earliest offset before them.
proc delay_early_gates {mean} {
  set plan {}
  set spread 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [output_net $inst]
      set pins [branch_registers $output]
      set clock_pin CLK
    } elseif {[string match BUF* $master] && ![string match clock_delay_* [$inst getName]]} {
      set output [output_net $inst]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [branch_source $output] ne "port"} continue
      set pins [leaf_registers $output]
      set clock_pin A
    } else {
      continue
    }
    if {[llength $pins] == 0} continue
    set arrival 0.0
    foreach pin $pins {
      set arrival [expr {$arrival + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set offset [expr {$arrival / [llength $pins] + [shift_of [[$inst findITerm $clock_pin] getNet]] - $mean}]
    set spread [expr {min($spread, $offset)}]
    if {$offset >= -15.0} continue
    set count [expr {round((-$offset - 3.0) / $::delay_step)}]
    puts [format "clock: %s with %d registers %+.1f ps off the mean, %d delay buffers" [$inst getName] \
      [llength $pins] $offset $count]
    lappend plan [list $inst $clock_pin $count]
    dict set ::branch_shift [$output getName] [expr {$count * $::delay_step}]
  }
  return [list $plan $spread]
}

# A macro over 25 ps before its registers gets delay buffers in front of its clock gate, one for each 27 ps,
# towards 10 ps before them. Macros that took another tap are left to the routed repair. Entries are the macro's
# name, its clock gate and its neighbours. Returns the buffers to add, as for the gates.
proc delay_early_macros {entries skip} {
  set plan {}
  foreach entry $entries {
    lassign $entry name buffer neighbours
    if {[llength $neighbours] == 0 || $name in $skip} continue
    set input [clock_input $buffer]
    set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [shift_of [$input getNet]] \
      - [neighbour_arrival $neighbours]}]
    if {$offset >= -25.0} continue
    set count [expr {round((-$offset - 10.0) / $::delay_step)}]
    puts [format "clock: %s %+.1f ps from its registers, %d delay buffers" $name $offset $count]
    lappend plan [list $buffer [[$input getMTerm] getName] $count]
  }
  return $plan
}

proc add_delays {plan} {
  set added 0
  foreach entry $plan {
    lassign $entry inst pin count
    for {set step 0} {$step < $count} {incr step} {
      insert_delay $inst $pin clock_delay_[incr ::delay_count]
      incr added
    }
  }
  return $added
}

# A macro behind delay buffers that stands late on the extracted wires speeds them up by threshold, which keeps
# every layout and wire as it is, towards 5 ps before its registers and no earlier than a given bound. Returns
# the count of swaps.
proc speed_macro_delays {name buffer neighbours early label} {
  set swaps 0
  set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [neighbour_arrival $neighbours]}]
  set before $offset
  set net [[clock_input $buffer] getNet]
  while {[string match clock_delay_* [$net getName]]} {
    set delay [driver_of $net]
    foreach vt {L SL} {
      set master [[$delay getMaster] getName]
      regsub {_(R|L|SL)$} $master _$vt other
      if {$other eq $master} continue
      $delay swapMaster [[ord::get_db] findMaster $other]
      set now [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [neighbour_arrival $neighbours]}]
      if {$now >= $early && abs($now + 5.0) < abs($offset + 5.0)} {
        set offset $now
        incr swaps
      } else {
        $delay swapMaster [[ord::get_db] findMaster $master]
      }
    }
    set net [[$delay findITerm A] getNet]
  }
  puts [format "%s: %s %+.1f ps from its registers, %d delay buffers faster, %+.1f ps" $label $name $before $swaps $offset]
  return $swaps
}

# Registers below each tree net, as a sum of arrivals and a count, and the tree nets one level down
proc subtree_arrivals {net} {
  set name [$net getName]
  if {[info exists ::subtree_sum($name)]} { return }
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register_clock $iterm]} {
      set sum [expr {$sum + [pin_arrival $iterm]}]
      incr count
    } elseif {[string match BUF* $master]} {
      set below [output_net $inst]
      if {$below eq "NULL" || [string match macro_clock_* [$below getName]]} continue
      subtree_arrivals $below
      set sum [expr {$sum + $::subtree_sum([$below getName])}]
      incr count $::subtree_count([$below getName])
      lappend ::children($name) $below
    }
  }
  set ::subtree_sum($name) $sum
  set ::subtree_count($name) $count
}

proc drive_strength {inst} {
  if {[regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> strength]} { return $strength }
  return 0
}

# whether a net lies in the branch below another
proc lies_below {net above} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $above} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A branch whose registers are clocked over 15 ps from the register mean takes its clock from the tree net
# nearby that brings it closest, higher or lower in the tree by up to 60 ps. Branches that clock only gated
# registers stay, since their gates were balanced before. Only nets with a driver of BUFx6 or more take
# new loads, and at most two each, so that no small buffer slows its own branch. Branches are taken from the
# root down, and none below one that moved. Returns the count of moves and the nets that changed, and keeps
# the foretold change of each branch.
proc balance_branches {mean} {
  set block [ord::get_db_block]
  set changed {}
  array unset ::subtree_sum
  array unset ::subtree_count
  array unset ::children
  set queue {}
  foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    subtree_arrivals [output_net $inst]
    lappend queue [[output_net $inst] getName]
  }
  set branch_shift {}
  set branches_moved 0
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$::subtree_count($name) == 0} continue
    set offset [expr {$::subtree_sum($name) / $::subtree_count($name) - $mean}]
    set driver [driver_of $net]
    set input [$driver findITerm A]
    set parent [$input getNet]
    set moved 0
    if {abs($offset) > 15.0 && [dict exists $::tree_nets [$parent getName]]} {
      lassign [$driver getLocation] x y
      set x [um $x]
      set y [um $y]
      set best ""
      set best_cost 0
      set parent_arrival [dict get $::tree_nets [$parent getName] arrival]
      dict for {candidate data} $::tree_nets {
        if {$candidate eq [$parent getName] || [dict get $data source] ne "port" || [dict get $data added] >= 2} continue
        set distance [expr {abs([dict get $data x] - $x) + abs([dict get $data y] - $y)}]
        if {$distance > 60.0} continue
        set predicted [expr {$offset + [dict get $data arrival] - $parent_arrival}]
        if {abs($predicted - $offset) > 60.0} continue
        set cost [expr {abs($predicted) + 0.1 * $distance}]
        if {$best ne "" && $cost >= $best_cost} continue
        set candidate_net [$block findNet $candidate]
        if {[drive_strength [driver_of $candidate_net]] < 6 || [lies_below $candidate_net $name]} continue
        set best $candidate
        set best_cost $cost
        set best_predicted $predicted
      }
      if {$best ne "" && abs($best_predicted) <= abs($offset) - 8.0} {
        puts [format "clock: %s with %d registers %+.1f ps off the mean, from %s to %s, foretold %+.1f ps" \
          $name $::subtree_count($name) $offset [$parent getName] $best $best_predicted]
        $input disconnect
        $input connect [$block findNet $best]
        dict set ::tree_nets $best added [expr {[dict get $::tree_nets $best added] + 1}]
        set shift [expr {$best_predicted - $offset}]
        dict set branch_shift $name $shift
        set below [list $name]
        while {[llength $below]} {
          set below [lassign $below next]
          if {[dict exists $::tree_nets $next]} {
            dict set ::tree_nets $next arrival [expr {[dict get $::tree_nets $next arrival] + $shift}]
          }
          if {[info exists ::children($next)]} {
            foreach child $::children($next) { lappend below [$child getName] }
          }
        }
        incr branches_moved
        set moved 1
      }
    }
    if {!$moved && [info exists ::children($name)]} {
      foreach child $::children($name) { lappend queue [$child getName] }
    }
  }
  set ::branch_shift $branch_shift
  return [list $branches_moved $changed]
}
