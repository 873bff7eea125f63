source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/grt_pre.tcl
source $::env(FLOW_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]
source $::env(ECO_CONE)

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "eco: no cell $name" }
  return $found
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the released layout" }
  return $inst
}

proc iterm_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
global_route -start_incremental

# new registers, the kit's scan flop in the threshold that synthesis chose
set new_cells {}
set ::new_registers {}
set ::nets_by_name [dict create]
proc new_net {name} {
  if {![dict exists $::nets_by_name $name]} {
    dict set ::nets_by_name $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::nets_by_name $name]
}

foreach entry $eco_registers {
  lassign $entry name flop data
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $flop -> vt]} { error "eco: register $name is a $flop" }
  if {[$block findInst $name] ne "NULL"} { error "eco: $name is in the released layout already" }
  set inst [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_$vt] $name]
  regexp {\\\[(\d+)\\\]} $name -> bit
  [$inst findITerm QN] connect [new_net eco1_match_bytes_n_$bit]
  dict set ::new_registers $name [list $inst $bit $data]
  lappend new_cells $inst
}

proc resolve {reference} {
  switch [lindex $reference 0] {
    net { return [new_net [lindex $reference 1]] }
    new { return [[[lindex [dict get $::new_registers [lindex $reference 1]] 0] findITerm [lindex $reference 2]] getNet] }
    pin { return [iterm_net [find_inst [lindex $reference 1]] [lindex $reference 2]] }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
      return [$bterm getNet]
    }
  }
  error "eco: reference $reference"
}

# the count's adder and enable, as synthesis gave them
foreach entry $eco_cells {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block [master $cell] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend new_cells $inst
}
dict for {name entry} $::new_registers {
  lassign $entry inst bit data
  [$inst findITerm D] connect [resolve $data]
}

# The count enters held_data[63:32] as one term a bit at the flop's data input. Synthesis spread each
# bit's hold multiplexer over an AND-OR cell whose groups differ from bit to bit (AO32, AO332), so the term is
# added after that cell and opened by the cell's own load select: the complement of the select in the group that
# holds the register's value. It is therefore shut while the register holds, and open only in the cycle that
# loads status word 0 (kind[1] set and the second word not selected).
set kind_n [iterm_net [find_inst {u_resolve.u_words.kind\[1\]$_DFFE_PP_}] QN]
set second_n [iterm_net [find_inst {u_resolve.u_words.status_second_word$_SDFFE_PP0P_}] QN]
set second_inst [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] eco1_status_second]
[$second_inst findITerm A] connect $second_n
[$second_inst findITerm Y] connect [new_net eco1_n_status_second]
set select_inst [odb::dbInst_create $block [master NOR2x2_ASAP7_75t_R] eco1_status_first]
[$select_inst findITerm A] connect $kind_n
[$select_inst findITerm B] connect [new_net eco1_n_status_second]
[$select_inst findITerm Y] connect [new_net eco1_n_status_first]
lappend new_cells $second_inst $select_inst

# true count bits from the cone's own inverters where it has them
set true_bit {}
foreach entry $eco_cells {
  lassign $entry name cell pins
  if {![string match INV* $cell]} continue
  set source [dict get $pins A]
  if {[lindex $source 0] ne "new"} continue
  set bit [lindex [dict get $::new_registers [lindex $source 1]] 1]
  dict set true_bit $bit [new_net [lindex [dict get $pins Y] 1]]
}

set load_pins {}
set load_selects {}
for {set bit 0} {$bit < 32} {incr bit} {
  set label "held_data\[[expr {$bit + 32}]\]"
  set held [find_inst "u_resolve.held_data\\\[[expr {$bit + 32}]\\\]\$_DFFE_PP_"]
  set held_n [iterm_net $held QN]
  set data_iterm [$held findITerm D]
  set data_net [$data_iterm getNet]
  set mux [driver $data_net]
  if {![string match AO* [[$mux getMaster] getName]]} {
    error "eco: $label is loaded by [[$mux getMaster] getName], not an AND-OR cell"
  }

  # the group that holds the register's own value, through an inverter of its output
  set groups {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    dict lappend groups [string index $pin 0] [$iterm getNet]
  }
  set hold_selects {}
  dict for {group nets} $groups {
    set own 0
    set others {}
    foreach net $nets {
      set source [driver $net]
      set input [$source findITerm A]
      if {[string match INV* [[$source getMaster] getName]] && $input ne "NULL" && [$input getNet] eq $held_n} {
        set own 1
      } elseif {[lsearch -exact $others $net] < 0} {
        lappend others $net
      }
    }
    if {$own} { lappend hold_selects {*}$others }
  }
  if {[llength $hold_selects] != 1} {
    error "eco: $label has [llength $hold_selects] hold selects in [[$mux getMaster] getName], one expected"
  }
  set hold_select [lindex $hold_selects 0]

  if {![dict exists $load_selects [$hold_select getName]]} {
    set invert [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] eco1_load_[dict size $load_selects]]
    [$invert findITerm A] connect $hold_select
    [$invert findITerm Y] connect [new_net eco1_n_load_[dict size $load_selects]]
    dict set load_selects [$hold_select getName] [new_net eco1_n_load_[dict size $load_selects]]
    lappend new_cells $invert
  }
  if {![dict exists $true_bit $bit]} {
    set invert [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] eco1_count_$bit]
    [$invert findITerm A] connect [new_net eco1_match_bytes_n_$bit]
    [$invert findITerm Y] connect [new_net eco1_n_count_$bit]
    dict set true_bit $bit [new_net eco1_n_count_$bit]
    lappend new_cells $invert
  }

  # the AND of load, select and count bit stands off the word's path, which passes only the OR
  set gate [odb::dbInst_create $block [master AND3x1_ASAP7_75t_R] eco1_gate_$bit]
  [$gate findITerm A] connect [dict get $load_selects [$hold_select getName]]
  [$gate findITerm B] connect [new_net eco1_n_status_first]
  [$gate findITerm C] connect [dict get $true_bit $bit]
  [$gate findITerm Y] connect [new_net eco1_n_gate_$bit]
  set term [odb::dbInst_create $block [master OR2x2_ASAP7_75t_R] eco1_term_$bit]
  [$term findITerm A] connect $data_net
  [$term findITerm B] connect [new_net eco1_n_gate_$bit]
  $data_iterm disconnect
  [$term findITerm Y] connect [new_net eco1_n_held_$bit]
  $data_iterm connect [new_net eco1_n_held_$bit]
  lappend new_cells $gate $term
  lappend load_pins $data_iterm
  puts "eco: $label after [$mux getName] ([[$mux getMaster] getName]), hold select [$hold_select getName]"
}
puts "eco: [dict size $load_selects] load selects taken from the hold multiplexers"

# First places. The count's flops, adder and enable gather round the tail's length registers, which they read
# every record: a pin of the released layout that lies further than 30 um from there counts as if it were there,
# so that the far reset and pass-start registers do not spread the adder out. Each term stands at the flop that
# it feeds, and the selects at the mean of their loads.
set centre_x 0.0
set centre_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_resolve.u_tail.seen_match_length*} [$inst getName]]} continue
  lassign [centre $inst] x y
  set centre_x [expr {$centre_x + $x}]
  set centre_y [expr {$centre_y + $y}]
  incr count
}
set cluster [list [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
set reach [dbu 30.0]

proc place_at {inst point} {
  $inst setLocation [expr {int([lindex $point 0] - [[$inst getBBox] getDX] / 2)}] \
    [expr {int([lindex $point 1] - [[$inst getBBox] getDY] / 2)}]
}

set fixed_terms {}
for {set bit 0} {$bit < 32} {incr bit} {
  set term [$block findInst eco1_term_$bit]
  set held [find_inst "u_resolve.held_data\\\[[expr {$bit + 32}]\\\]\$_DFFE_PP_"]
  place_at $term [centre $held]
  dict set fixed_terms $term 1
}
foreach inst $new_cells {
  if {![dict exists $fixed_terms $inst]} { place_at $inst $cluster }
}
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $fixed_terms $inst]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set clamp [expr {![string match eco1_load_* [$inst getName]] && ![string match eco1_status_* [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [centre [$other getInst]]
        if {$clamp && ![dict exists $new_set [$other getInst]] && [distance $point $cluster] > $reach} {
          set point $cluster
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      place_at $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# Each new flop takes the clock of the nearest leaf whose path from the clock port passes no clock gate, at most
# four new sinks a leaf, so that no leaf's own delay moves its other registers by more than a picosecond or so.
proc ungated {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set cell [[$driver getMaster] getName]
    if {![string match BUF* $cell]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0 || ![ungated $net]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [centre $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set leaves [$net getName] [list $net [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] 0 $sinks]
}
puts "eco: [dict size $leaves] leaf clock nets reach registers without a gate"

set clock_nets {}
dict for {name entry} $::new_registers {
  set inst [lindex $entry 0]
  set here [centre $inst]
  set best ""
  dict for {leaf data} $leaves {
    lassign $data net x y added
    if {$added >= 4} continue
    set far [distance $here [list $x $y]]
    if {$best eq "" || $far < $best_far} {
      set best $leaf
      set best_far $far
    }
  }
  if {$best eq ""} { error "eco: no leaf left for $name" }
  set data [dict get $leaves $best]
  [$inst findITerm CLK] connect [lindex $data 0]
  dict set leaves $best [lreplace $data 3 3 [expr {[lindex $data 3] + 1}]]
  dict set clock_nets $best [lindex $data 0]
  puts [format "eco: %s on %s, %.1f um from its registers' centre" $name $best [um $best_far]]
}

# Each new flop joins the chain just ahead of the nearest register on its own leaf: it takes that register's
# scan input and scan enable, and feeds the register's scan input in turn.
set scan_nets {}
dict for {name entry} $::new_registers {
  set inst [lindex $entry 0]
  set leaf [[$inst findITerm CLK] getNet]
  set here [centre $inst]
  set best ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [dict exists $::new_registers [$other getName]]} continue
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    set far [distance $here [centre $other]]
    if {$best eq "" || $far < $best_far} {
      set best $other
      set best_far $far
    }
  }
  if {$best eq ""} { error "eco: no register on the leaf of $name" }
  set scan_input [$best findITerm SI]
  set chain_net [$scan_input getNet]
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [iterm_net $best SE]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  dict set scan_nets [$chain_net getName] $chain_net
  puts [format "eco: %s ahead of %s in its chain, %.1f um apart" $name [$best getName] [um $best_far]]
}

# A register or select that the new logic reads is taken from the nearest buffered copy of its net, where the
# released layout already carries it across the die. Hold buffers are not copies: they delay one end.
set new_nets [dict values $::nets_by_name]
proc nearest_copy {net here} {
  set best $net
  set best_far [distance $here [centre [driver $net]]]
  set queue [list $net]
  set seen 0
  while {[llength $queue] > 0 && $seen < 400} {
    set queue [lassign $queue current]
    incr seen
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} continue
      set copy [[$inst findITerm Y] getNet]
      if {$copy eq "NULL"} continue
      lappend queue $copy
      set far [distance $here [centre $inst]]
      if {$far < $best_far} {
        set best $copy
        set best_far $far
      }
    }
  }
  return $best
}

set copies 0
foreach inst $new_cells {
  if {![string match eco1_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[lsearch -exact $new_nets $net] >= 0 || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set copy [nearest_copy $net [centre $inst]]
    if {$copy ne $net} {
      $iterm disconnect
      $iterm connect $copy
      incr copies
    }
  }
}
puts "eco: $copies inputs of the new logic taken from a nearer copy of their net"

# only the new cells move in legalization
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set movable {}
foreach inst $new_cells {
  dict set movable $inst 1
}
legalize $movable

# The new logic is repaired for slew and setup on placement estimates, with every cell and net that the change
# does not touch held as it is, so that only the new nets take buffers and only new cells change size.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net 1
  }
}
foreach iterm $load_pins {
  dict set touched [$iterm getNet] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $movable $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $touched $net] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# For this repair alone, the released paths are taken out of timing, so that it answers only to the new logic's
# ends, and hold is left to the repair on the routed layout. The constraints are read afresh in every later step.
set eco_ends {}
foreach inst $new_cells {
  if {[string match {u_resolve.u_tail.match_bytes*} [$inst getName]]} { lappend eco_ends [$inst getName]/D }
}
for {set bit 32} {$bit < 64} {incr bit} {
  lappend eco_ends "u_resolve.held_data\\\[$bit\\\]\$_DFFE_PP_/D"
}
set other_ends {}
set eco_end_set {}
foreach pin [get_pins $eco_ends] {
  dict set eco_end_set [get_full_name $pin] 1
}
foreach pin [all_registers -data_pins] {
  if {![dict exists $eco_end_set [get_full_name $pin]]} { lappend other_ends $pin }
}
set_false_path -setup -to $other_ends
set_false_path -setup -to [all_outputs]
set_false_path -hold -to [all_registers -data_pins]
set_false_path -hold -to [all_outputs]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 40 -verbose
set worst {}
foreach pattern {u_resolve.u_tail.match_bytes* u_resolve.held_data*} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pattern/D] -corner slow -group_path_count 1]
  lappend worst [format "%s %.1f ps" $pattern [get_property [lindex $paths 0] slack]]
}
puts "eco: setup on placement estimates, [join $worst {, }]"
foreach object $held {
  $object setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} { incr repaired }
}
set new_cells {}
set movable {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  dict set movable $inst 1
  lappend new_cells $inst
}
puts "eco: $repaired cells from the repair of the new logic"
legalize $movable
check_placement -verbose
puts "eco: [llength $new_cells] cells added, [dict size $clock_nets] leaf clock nets take new flops"
write_db $::env(RESULTS_DIR)/eco1_1_logic.odb

# the wires of every net that the change touches are removed and routed again
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach iterm $load_pins {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
set touched_file [open $::env(RESULTS_DIR)/eco1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
set clock_file [open $::env(RESULTS_DIR)/eco1_clock_nets.txt w]
foreach name [lsort [dict keys $clock_nets]] {
  puts $clock_file $name
}
close $clock_file

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco1_2_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco1_maze.log -verbose 1
for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
  repair_antennas
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco1_maze.log -verbose 1
}
puts "eco: [dict size $touched] nets routed again"
write_db $::env(RESULTS_DIR)/eco1_2_route.odb
