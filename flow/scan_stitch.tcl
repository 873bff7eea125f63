source [file join [file dirname [info script]] geometry.tcl]

# split into equal parts, the first ones one longer where the count does not divide
proc split_even {items parts} {
  set total [llength $items]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$total / $parts + ($part < $total % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that an output port finally gets its tied-low value from, with the tie cell taken out
proc free_tied_output {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      $driver disconnect
      odb::dbInst_destroy $inst
      return $net
    }
    if {![string match BUF* $master]} {
      error "scan stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a tie cell"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A port that switches needs a buffer of its own. Where the chain's last flop also feeds logic, or the tied-low
# port had no buffer, a buffer goes between them, just inside the core at the pin; placement legalizes it.
proc buffer_output_port {bterm name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$driver ne "" && $loads == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [dict get [outline] core] x0 y0 x1 y1
  lassign [dict get [outline] core_notch] nx ny
  set box [$bterm getBBox]
  set x [expr {min(max([um [$box xMin]], $x0 + 1.0), $x1 - 2.0)}]
  set top [expr {$x > $nx - 2.0 ? $ny : $y1}]
  set y [expr {min(max([um [$box yMin]], $y0 + 1.0), $top - 1.0)}]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return 1
}

set block [ord::get_db_block]
set chains 16
set band [dbu 10.0]

# spare flops stay off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}

# Four stripes by x, four blocks by y in each, so that each chain keeps to one sixteenth of the die. Within a
# block the chain snakes down in bands of 10 um, from the north edge where the scan pins are.
# A shift path between two clock gates' branches sees their whole skew and took a hold buffer or more each, so
# the flops of one clock net stay together in the chain, each net in snake order, and the nets follow in the
# order that the snake first meets them. The tree builder clusters each net's flops by place, so neighbours in
# the snake mostly share a leaf.
set groups {}
set clock_changes 0
foreach stripe [split_even [lsort -integer -index 1 $flops] 4] {
  foreach group [split_even [lsort -integer -decreasing -index 2 $stripe] 4] {
    set ordered {}
    foreach flop $group {
      lassign $flop inst x y
      set row [expr {-($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $along]
    }
    set by_clock {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {
      dict lappend by_clock [[[[lindex $entry 0] findITerm CLK] getNet] getName] $entry
    }
    incr clock_changes [expr {[dict size $by_clock] - 1}]
    set chain {}
    dict for {clock entries} $by_clock {
      lappend chain {*}$entries
    }
    lappend groups $chain
  }
}

set lengths {}
set port_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry [lindex $groups $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the tied-low scan output now takes the chain's last flop
  set tied [free_tied_output [$block findBTerm "scan_out\[$chain\]"]]
  foreach iterm [$tied getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  incr port_buffers [buffer_output_port [$block findBTerm "scan_out\[$chain\]"] scan_out_buffer_$chain]
  lappend lengths [llength [lindex $groups $chain]]
}
puts "scan stitch: $chains chains, lengths [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], $port_buffers scan outputs given a buffer, $clock_changes links between clock nets"
