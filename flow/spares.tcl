source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster mix: kind, cell, count and the line of the cluster (two rows) that it stands in. The flop is the scan
# swap's most common one and the hold buffer the one that the hold repair inserts most. AOI21 and OAI21 are
# taken at x1 in SLVT, because the kit has no x2 of them.
set mix {
  tielo        TIELOx1_ASAP7_75t_R   1 0
  flop         SDFHx1_ASAP7_75t_R    2 0
  nand2        NAND2x2_ASAP7_75t_SL  2 0
  inverter     INVx2_ASAP7_75t_SL    2 0
  tiehi        TIEHIx1_ASAP7_75t_R   1 1
  nor2         NOR2x2_ASAP7_75t_SL   2 1
  and2         AND2x2_ASAP7_75t_SL   1 1
  or2          OR2x2_ASAP7_75t_SL    1 1
  aoi21        AOI21x1_ASAP7_75t_SL  1 1
  oai21        OAI21x1_ASAP7_75t_SL  1 1
  ao22         AO22x2_ASAP7_75t_SL   1 1
  xor2         XOR2x2_ASAP7_75t_SL   1 1
  buffer       BUFx2_ASAP7_75t_SL    2 1
  hold_buffer  BUFx2_ASAP7_75t_R     2 1
}

set line_width {0 0}
set row_height 0
foreach {kind cell count line} $mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell" }
  lset line_width $line [expr {[lindex $line_width $line] + $count * [$master getWidth]}]
  set row_height [$master getHeight]
}
set cluster_width [tcl::mathfunc::max {*}$line_width]

# rows by their y, and the sites taken by taps and other placed cells
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] \
    [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# free spans of a row piece, as pairs of x
proc free_spans {y x0 x1} {
  set spans {}
  set start $x0
  set used {}
  if {[dict exists $::taken $y]} { set used [lsort -integer -index 0 [dict get $::taken $y]] }
  foreach span $used {
    lassign $span a b
    if {$b <= $start || $a >= $x1} continue
    if {$a > $start} { lappend spans [list $start $a] }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} { lappend spans [list $start $x1] }
  return $spans
}

# starts at which a line of a given width fits in a row piece, on its site grid
proc line_starts {y piece width} {
  lassign $piece x0 x1 origin site
  set starts {}
  foreach span [free_spans $y $x0 $x1] {
    lassign $span a b
    set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
    set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
    if {$first <= $last} { lappend starts [list $first $last] }
  }
  return $starts
}

# The free place on two rows nearest a point, within a reach, for the two lines of a cluster. Returns the x of
# both lines, the y of the lower row, and the orientation of each row, or nothing.
proc find_place {x y reach} {
  lassign $::line_width width_0 width_1
  set best {}
  set best_cost 0
  dict for {row_y pieces} $::rows {
    set upper_y [expr {$row_y + $::row_height}]
    if {abs($upper_y - $y) > $reach || ![dict exists $::rows $upper_y]} continue
    foreach lower $pieces {
      foreach upper [dict get $::rows $upper_y] {
        if {[lindex $lower 2] % [lindex $lower 3] != [lindex $upper 2] % [lindex $upper 3]} continue
        foreach a [line_starts $row_y $lower $width_0] {
          foreach b [line_starts $upper_y $upper $width_1] {
            set first [expr {max([lindex $a 0], [lindex $b 0])}]
            set last [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$first > $last} continue
            set site [lindex $lower 3]
            set aim [expr {$x - $::cluster_width / 2}]
            set start [expr {min(max($first + (($aim - $first) / $site) * $site, $first), $last)}]
            set cost [expr {abs($start + $::cluster_width / 2 - $x) + abs($upper_y - $y)}]
            if {$cost > $reach || ($best ne "" && $cost >= $best_cost)} continue
            set best [list $start $row_y [lindex $lower 4] [lindex $upper 4]]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

set clusters {}
set listing {}
proc place_box {place} {
  lassign $place start row_y
  return [list $start $row_y [expr {$start + $::cluster_width}] [expr {$row_y + 2 * $::row_height}]]
}

# Cells of one cluster, every input on the cluster's TIELO. The spare gates need no high input, since a metal fix
# rewires every input it uses. Spare flops take the clock port's net, so that no register stands unclocked
# before the tree is built, and the tree stage hangs them on a leaf.
proc add_cluster {place} {
  lassign $place start row_y lower_orient upper_orient
  set block [ord::get_db_block]
  set index [llength $::clusters]
  set prefix spare_c$index
  set tie [odb::dbNet_create $block ${prefix}_tie_low]
  set clock [$block findNet clk]
  if {$clock eq "NULL"} { error "spares: no clock net clk" }
  set next [list $start $start]
  foreach {kind cell count line} $::mix {
    set master [[ord::get_db] findMaster $cell]
    for {set number 1} {$number <= $count} {incr number} {
      set name ${prefix}_$kind
      if {$count > 1} { append name _$number }
      set inst [odb::dbInst_create $block $master $name]
      set orient [expr {$line ? $upper_orient : $lower_orient}]
      set cell_x [lindex $next $line]
      set cell_y [expr {$row_y + $line * $::row_height}]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      lset next $line [expr {$cell_x + [$master getWidth]}]
      dict lappend ::taken $cell_y [list $cell_x [lindex $next $line]]
      set pins {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$kind eq "tielo"} { $iterm connect $tie }
          continue
        }
        set net [expr {[$mterm getName] eq "CLK" ? $clock : $tie}]
        $iterm connect $net
        lappend pins [$mterm getName]=[$net getName]
      }
      lappend ::listing [list $name $cell $cell_x $cell_y $orient c$index $pins]
    }
  }
  lappend ::clusters [place_box $place]
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

proc nearest_cluster {x y} {
  set nearest -1
  foreach box $::clusters {
    set distance [box_distance $box $x $y]
    if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

set shape [outline]
lassign [dict get $shape core] core_x0 core_y0 core_x1 core_y1
set pitch [dbu 30.0]
set reach [dbu 29.0]
set search [dbu 10.0]

# A cluster at each end of every channel between two macros, 1 um inside it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set channel_ends 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set left 0
  set right 0
  foreach macro $macros {
    if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} continue
    if {[$macro xMax] == [$box xMin]} { set left 1 }
    if {[$macro xMin] == [$box xMax]} { set right 1 }
  }
  if {!($left && $right)} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach y [list [expr {[$box yMin] + [dbu 1.0]}] [expr {[$box yMax] - [dbu 1.0]}]] {
    set place [find_place $x $y $search]
    if {$place eq ""} { error "spares: no room at the channel end at [um $x] [um $y] um" }
    add_cluster $place
    incr channel_ends
  }
}

# Grid rows a pitch apart from the core edge, with points two pitches apart along them and every other row
# shifted by a pitch, so that no point of the core lies more than a pitch (Manhattan) from the grid. A point with
# a cluster within a pitch, or with no free place near it, is passed.
set grid 0
set level 0
for {set y [dbu $core_y0]} {$y < [dbu $core_y1]} {incr y $pitch} {
  set x [expr {[dbu $core_x0] + $pitch * ($level % 2)}]
  incr level
  for {} {$x < [dbu $core_x1]} {incr x [expr {2 * $pitch}]} {
    set nearest [nearest_cluster $x $y]
    if {$nearest >= 0 && $nearest < $pitch} continue
    set place [find_place $x $y $search]
    if {$place eq ""} continue
    add_cluster $place
    incr grid
  }
}

# Row sites further than the reach from every cluster get clusters of their own until none is left. Sites are
# sampled every 2 um along each row, so the reach is 1 um short of the 30 um aimed at. Each new cluster serves the
# furthest site, but from the place within reach of it that brings the most other far sites within 25 um, on a
# sample of every fourth row and 4 um, so that it does not stand at the end of a strip between macros.
set samples {}
set coarse {}
dict for {row_y pieces} $rows {
  set y [expr {$row_y + $row_height / 2}]
  set fourth [expr {($row_y - [dbu $core_y0]) / $row_height % 4 == 0}]
  foreach piece $pieces {
    lassign $piece x0 x1
    for {set x $x0} {$x < $x1} {incr x [dbu 2.0]} {
      lappend samples $x $y
      if {$fourth && ($x - $x0) % [dbu 4.0] == 0} { lappend coarse $x $y }
    }
    lappend samples $x1 $y
  }
}
set distances {}
foreach {x y} $samples { lappend distances [nearest_cluster $x $y] }
set coarse_distances {}
foreach {x y} $coarse { lappend coarse_distances [nearest_cluster $x $y] }

proc update_distances {name points box} {
  upvar $name distances
  set index 0
  foreach {x y} $points {
    lset distances $index [expr {min([lindex $distances $index], [box_distance $box $x $y])}]
    incr index
  }
}

set slack [dbu 5.0]
set filled 0
while {1} {
  set furthest 0
  set at -1
  set index 0
  foreach distance $distances {
    if {$distance > $furthest} {
      set furthest $distance
      set at $index
    }
    incr index
  }
  if {$furthest <= $reach} break
  set site_x [lindex $samples [expr {2 * $at}]]
  set site_y [lindex $samples [expr {2 * $at + 1}]]

  set far {}
  foreach {x y} $coarse distance $coarse_distances {
    if {$distance > $reach && abs($x - $site_x) + abs($y - $site_y) <= 2 * $reach} { lappend far $x $y }
  }
  set best_x $site_x
  set best_y $site_y
  set best_gain -1
  foreach {x y} $coarse {
    if {abs($x - $site_x) + abs($y - $site_y) > $reach - $slack} continue
    set gain 0
    foreach {far_x far_y} $far {
      if {abs($far_x - $x) + abs($far_y - $y) <= $reach - $slack} { incr gain }
    }
    if {$gain > $best_gain} {
      set best_x $x
      set best_y $y
      set best_gain $gain
    }
  }

  set place [find_place $best_x $best_y $slack]
  if {$place eq "" || [box_distance [place_box $place] $site_x $site_y] > $reach} {
    set place [find_place $site_x $site_y $reach]
  }
  if {$place eq ""} {
    error "spares: no room for a cluster within [um $reach] um of [um $site_x] [um $site_y] um, [um $furthest] um from the nearest"
  }
  add_cluster $place
  incr filled
  update_distances distances $samples [lindex $clusters end]
  update_distances coarse_distances $coarse [lindex $clusters end]
}

global_connect
for {set index 0} {$index < [llength $clusters]} {incr index} {
  set_dont_touch [get_nets spare_c${index}_tie_low]
}

set out [open $::env(RESULTS_DIR)/spares.txt w]
puts $out "# name master x y orient cluster pin=net (x and y in DBU, every input pin)"
set area 0.0
foreach entry $listing {
  lassign $entry name cell x y orient cluster pins
  puts $out [join [concat [list $name $cell $x $y $orient $cluster] $pins] " "]
  set master [$db findMaster $cell]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $out
puts [format "spares: %d clusters (%d at channel ends, %d on the grid, %d to fill), %d cells, %.1f um2, every row site within %.1f um" \
  [llength $clusters] $channel_ends $grid $filled [llength $listing] $area [um [tcl::mathfunc::max {*}$distances]]]
