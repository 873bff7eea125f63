set results build/flow/results/asap7/lrm/base
set database $results/6_final.odb
if {[info exists ::env(SPARES_DB)]} { set database $::env(SPARES_DB) }
set listing [file join [file dirname $database] spares.txt]
if {[info exists ::env(SPARES_LIST)]} { set listing $::env(SPARES_LIST) }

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

proc finish {} {
  if {$::failures} {
    puts "spare check: FAIL, $::failures of [expr {$::passes + $::failures}] items failed"
    exit 1
  }
  puts "spare check: pass, $::passes items"
  exit 0
}

proc first {items} {
  if {[llength $items] == 0} { return "" }
  return ", such as [lindex $items 0]"
}

foreach {file what} [list $database "final database" $listing "spare list"] {
  if {![file readable $file]} {
    result 0 "$what: no [file tail $file] at [file dirname $file]"
    finish
  }
}

# the list: name, master, x, y, orientation, cluster (cN), then pin=net for each input
set spares {}
set clusters {}
set unread {}
set handle [open $listing]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[catch {llength $line} count] || $count < 6} {
    lappend unread "line $number"
    continue
  }
  lassign $line name master x y orient cluster
  set inputs {}
  set ok [expr {[string is integer -strict $x] && [string is integer -strict $y] && [string match spare_* $name]
    && [regexp {^c?(\d+)$} $cluster -> cluster]}]
  foreach pair [lrange $line 6 end] {
    if {![regexp {^(\w+)=(\S+)$} $pair -> pin net]} { set ok 0 }
    dict set inputs $pin $net
  }
  if {!$ok || [dict exists $spares $name]} {
    lappend unread "line $number"
    continue
  }
  dict set spares $name [dict create master $master x $x y $y orient $orient cluster $cluster inputs $inputs]
  dict lappend clusters $cluster $name
}
close $handle
result [expr {[llength $unread] == 0 && [dict size $spares] > 0}] \
  "$listing: [dict size $spares] spares in [dict size $clusters] clusters read, [llength $unread] lines not read[first $unread]"

if {[catch {read_db $database} message]} {
  result 0 "$database cannot be read: $message"
  finish
}
set block [ord::get_db_block]
set db [ord::get_db]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc net_name {net} {
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# each cluster's tie net is the one on the output of its own TIELO
set tie_nets {}
set tie_faults {}
dict for {cluster members} $clusters {
  set tie [$block findInst spare_c${cluster}_tielo]
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
    lappend tie_faults "cluster $cluster has no TIELO spare_c${cluster}_tielo"
    continue
  }
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} {
    lappend tie_faults "spare_c${cluster}_tielo drives no net"
    continue
  }
  dict set tie_nets $cluster [$net getName]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
    if {[$iterm isInputSignal] && ![dict exists $spares [[$iterm getInst] getName]]} {
      lappend tie_faults "[$net getName] of cluster $cluster loads [[$iterm getInst] getName], which is no spare"
    } elseif {[$iterm isInputSignal]
              && [dict get $spares [[$iterm getInst] getName] cluster] ne $cluster} {
      lappend tie_faults "[$net getName] of cluster $cluster loads [[$iterm getInst] getName] of another cluster"
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
    lappend tie_faults "[$net getName] of cluster $cluster has drivers [join $drivers { }] and [llength [$net getBTerms]] ports"
  }
}
result [expr {[llength $tie_faults] == 0}] \
  "[dict size $tie_nets] of [dict size $clusters] clusters have a tie-low net driven by their own TIELO alone and loaded by their own spares alone[first $tie_faults]"

# The list names the clock port's net, which the flops take until the tree hangs them on a leaf. In the final
# layout a clock pin must sit on a leaf that reaches the clk port through buffers and inverters of the tree alone.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return [expr {$depth > 0}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the listed cells, one line per item
set missing {}
set masters {}
set places {}
set status {}
set untouched {}
set inputs {}
set outputs {}
dict for {name spare} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare master]} { lappend masters "$name is $master, listed [dict get $spare master]" }
  lassign [$inst getLocation] x y
  if {$x != [dict get $spare x] || $y != [dict get $spare y] || [$inst getOrient] ne [dict get $spare orient]} {
    lappend places "$name at $x $y [$inst getOrient], listed [dict get $spare x] [dict get $spare y] [dict get $spare orient]"
  }
  # DEF's FIXED is FIRM or LOCKED in the database
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend status "$name [$inst getPlacementStatus]" }
  if {![$inst isDoNotTouch]} { lappend untouched $name }

  set cluster [dict get $spare cluster]
  set tie [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : ""}]
  set listed [dict get $spare inputs]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [net_name [$iterm getNet]]
    if {[$iterm isInputSignal]} {
      if {![dict exists $listed $pin]} {
        lappend inputs "$name/$pin is not listed"
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {![ungated_clock [$iterm getNet]]} { lappend inputs "$name/$pin on '$net', no ungated leaf of clk" }
      } elseif {$net ne [dict get $listed $pin]} {
        lappend inputs "$name/$pin on '$net', listed [dict get $listed $pin]"
      } elseif {$tie eq "" || $net ne $tie} {
        lappend inputs "$name/$pin on '$net', not the tie net of cluster $cluster"
      }
      dict unset listed $pin
    } elseif {[$iterm isOutputSignal] && $name ne "spare_c${cluster}_tielo" && $net ne ""} {
      set loads [llength [[$iterm getNet] getBTerms]]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      if {$loads} { lappend outputs "$name/$pin drives $net with $loads loads" }
    }
  }
  foreach pin [dict keys $listed] { lappend inputs "$name has no input $pin" }
}
set count [dict size $spares]
result [expr {[llength $missing] == 0}] "[llength $missing] of $count listed spares missing[first $missing]"
result [expr {[llength $masters] == 0}] "[llength $masters] spares of another master than listed[first $masters]"
result [expr {[llength $places] == 0}] "[llength $places] spares moved or turned from their listed place[first $places]"
result [expr {[llength $status] == 0}] "[llength $status] spares not FIXED[first $status]"
result [expr {[llength $untouched] == 0}] "[llength $untouched] spares without dont-touch[first $untouched]"
result [expr {[llength $inputs] == 0}] "[llength $inputs] spare inputs off their listed tie or clock net[first $inputs]"
result [expr {[llength $outputs] == 0}] "[llength $outputs] spare outputs with a load[first $outputs]"

# no spare that the list does not name
set unlisted {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} { lappend unlisted [$inst getName] }
}
result [expr {[llength $unlisted] == 0}] "[llength $unlisted] spare_* instances not listed[first $unlisted]"

# reach: Manhattan distance from the centre of every placed standard cell to the nearest cluster's bounding box,
# zero inside it; fill, tap, decap, macros and the spares themselves are left out
set boxes {}
dict for {cluster members} $clusters {
  set box ""
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                 [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  if {$box ne ""} { lappend boxes $cluster {*}$box }
}
set limit 30.0
set farthest -1
set far_cell ""
set far_cluster ""
set measured 0
if {[llength $boxes]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set nearest ""
    set nearest_cluster ""
    foreach {cluster x0 y0 x1 y1} $boxes {
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    incr measured
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell [$inst getName]
      set far_cluster $nearest_cluster
    }
  }
}
if {$measured == 0} {
  result 0 "reach: no placed standard cell or no cluster in the layout"
} else {
  set distance [expr {$farthest / $scale}]
  result [expr {$distance <= $limit}] [format "reach: of %d cells, %s is farthest from a cluster, %.1f um from cluster %s (at most %.0f um)" \
    $measured $far_cell $distance $far_cluster $limit]
}

# The plan expected 40 to 60 clusters, but the reach of 30 um takes 77 on this floorplan (specification, section
# Spare cells), so the count is held to the list's.
set placed_clusters [expr {[llength $boxes] / 5}]
result [expr {$placed_clusters == [dict size $clusters]}] "$placed_clusters clusters in the layout, [dict size $clusters] listed"

finish
