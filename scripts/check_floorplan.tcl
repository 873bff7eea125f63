# the placed database, or a DEF given by CHECK_DEF
if {[info exists ::env(CHECK_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db build/flow/results/asap7/lrm/base/3_place.odb
}

set config flow/config.mk
if {[info exists ::env(CHECK_CONFIG)]} { set config $::env(CHECK_CONFIG) }

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set passes 0

proc result {ok text} {
  if {$ok} {
    incr ::passes
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

proc um {value} { return [expr {$value / $::scale}] }

proc first_of {items} {
  if {[llength $items] == 0} { return "" }
  return ", such as [lindex $items 0]"
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# outline: a 1.6:1 die less a notch of W/3 by 0.4 H at the north-east corner
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set notch_x [expr {[$die xMin] + round($width * 2.0 / 3.0)}]
set notch_y [expr {[$die yMin] + round($height * 0.6)}]
set tolerance [expr {round(0.6 * $scale)}]
result [expr {abs($width / double($height) - 1.6) < 0.01}] [format "die %.1f x %.1f um, aspect %.3f" [um $width] [um $height] [expr {$width / double($height)}]]

# every routing layer is blocked over the notch, and so is placement
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([$box xMin] - $notch_x) <= $tolerance && abs([$box yMin] - $notch_y) <= $tolerance
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend open [$layer getName] }
}
result [expr {[llength $open] == 0}] "routing blockage over the notch on every layer (open: [join $open { }])"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x + $tolerance && [$box yMin] <= $notch_y + $tolerance
      && [$box xMax] >= [$die xMax] - $tolerance && [$box yMax] >= [$die yMax] - $tolerance} { set placement_blocked 1 }
}
result $placement_blocked "placement blockage over the notch"

# nothing in the notch: cells, rows, straps, pins
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { lappend inside [$inst getName] }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { lappend inside [$row getName] }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} { lappend inside "[$net getName] strap" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} { lappend inside [$bterm getName] }
    }
  }
}
result [expr {[llength $inside] == 0}] "notch empty ([llength $inside] objects in it[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}])"

# utilization of cells and macros over the L-shaped core
set cell_area 0.0
set macro_area 0.0
set counts [dict create all 0 SL 0]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  dict incr counts all
  if {[string match *_SL [$master getName]]} { dict incr counts SL }
  if {[$inst getPlacementStatus] eq "PLACED"} { incr placed }
}
set core_notch_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]
set core_notch_y [expr {$notch_y - ([$core yMin] - [$die yMin])}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $core_notch_x}]] * [um [expr {[$core yMax] - $core_notch_y}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$placed == 0} {
  result [expr {abs($utilization - 62.0) <= 1.0}] [format "starting utilization %.1f%% of the L-shaped core (62%% +- 1)" $utilization]
} else {
  result [expr {$utilization <= 75.0}] [format "placed utilization %.1f%% of the L-shaped core (at most 75%%)" $utilization]
}

# SLVT share of the cells
set share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts all])}]
result [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d cells (at most 25%%)" $share [dict get $counts all]]

# pin sides
proc side_of {bterm} {
  global die notch_x notch_y tolerance
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {[$box yMax] >= [$die yMax] - $tolerance && [$box xMax] <= $notch_x} { return north }
  if {abs([$box xMax] - $notch_x) <= $tolerance && [$box yMin] >= $notch_y} { return notch }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  return inner
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    s_axis_* { set want west }
    m_axi_* { set want south }
    tok_* { set want notch }
    default { set want north }
  }
  set side [side_of $bterm]
  if {$side ne $want} { lappend wrong "$name on $side" }
  if {$want eq "west" && [[$bterm getBBox] yMax] > $notch_y} { lappend wrong "$name above the notch" }
}
result [expr {[llength $wrong] == 0}] "pin sides ([llength $wrong] misplaced[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}])"

# Macros stand upright, mirrored or not, and the pin edge of each faces a channel of at least 10 um that no
# other macro enters, inside the core.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel [expr {round(10.0 * $scale)}]
set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend bad "[$inst getName] $orient"
    continue
  }
  if {$orient eq "R0"} {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} { lappend bad "[$inst getName] faces the core edge" }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $x0 [$box yMin] $x1 [$box yMax]]} {
      lappend bad "[$inst getName] faces [$other getName] closer than 10 um"
    }
  }
}
result [expr {[llength $bad] == 0}] "[llength $macros] macros upright, pins facing channels of 10 um ([llength $bad] faults[expr {[llength $bad] ? ", such as [lindex $bad 0]" : ""}])"

# routing layers in the flow settings and in the design
set settings [dict create]
set text [open $config]
foreach line [split [read $text] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $text
set layers_ok [expr {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] eq "M2"
  && [dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}]
result $layers_ok "flow routes signals on M2 to M7 ($config)"
set utilization_ok [expr {[dict exists $settings OUTLINE_UTILIZATION] && [dict get $settings OUTLINE_UTILIZATION] == 62}]
result $utilization_ok "flow sizes the outline at 62% ($config)"
# the layers of a routed net's wire segments
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {$layer in {M8 M9}} { lappend high [$net getName] }
    }
  }
  foreach swire [$net getSWires] { lappend high [$net getName] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} { lappend high [$bterm getName] }
    }
  }
}
result [expr {[llength $high] == 0}] "no signal on M8 or M9 ([llength $high] found)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
result [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "M8/M9 power mesh ([join [lsort [dict keys $supply_layers]] { }])"

# scan chains: from each scan input through SI and QN to its scan output, across buffers and inverters, the
# clock inverters that the repair uses as buffers among them
proc reach {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return [list $flops $ports]
}

proc follow {net} {
  set chain {}
  set seen {}
  while {1} {
    lassign [reach $net] flops ports
    if {[llength $flops] == 0} { return [list $chain end $ports] }
    if {[llength $flops] > 1} { return [list $chain fork $ports] }
    set inst [lindex $flops 0]
    if {[dict exists $seen [$inst getName]]} { return [list $chain loop {}] }
    dict set seen [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
}
# Spare flops stand off the chains, known by name, with SE and SI on a net that a TIELO drives.
proc tied_low {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set flop_count 0
set spare_flops 0
set untied {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match spare_* [$inst getName]]} {
    incr flop_count
    continue
  }
  incr spare_flops
  foreach pin {SE SI} {
    if {![tied_low $inst $pin]} { lappend untied "[$inst getName]/$pin" }
  }
}
result [expr {[llength $untied] == 0}] \
  "$spare_flops spare flops off the chains with SE and SI tied low ([llength $untied] pins not[first_of $untied])"
set lengths {}
set ends_ok 1
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend lengths 0
    set ends_ok 0
    continue
  }
  lassign [follow [$bterm getNet]] flops how ports
  lappend lengths [llength $flops]
  if {$how ne "end" || "scan_out\[$chain\]" ni $ports} { set ends_ok 0 }
}
set total [tcl::mathop::+ {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$placed == 0 && $total == 0} {
  puts "note: scan chains not stitched yet, at the floorplan"
} else {
  result [expr {$ends_ok && $total == $flop_count}] "16 chains from scan_in to scan_out hold $total of $flop_count flops"
  result [expr {$longest > 0 && $shortest >= 0.9 * $longest}] "chain lengths $shortest to $longest, within 10%"
}

puts "$passes passed, $failures failed"
if {$failures} { exit 1 }
