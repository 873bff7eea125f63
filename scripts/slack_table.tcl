source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage 6_final
set database $::env(RESULTS_DIR)/$stage.odb
set parasitics $::env(RESULTS_DIR)/$stage.spef
foreach file [list $database $parasitics $::env(SLACK_SDC)] {
  if {![file readable $file]} { error "slack table: $file cannot be read" }
}
set corner slow
if {$corner ni $::env(CORNERS)} { error "slack table: no corner $corner among $::env(CORNERS)" }
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The port delays count from the register nearest the mean clock arrival, which the constraints pick when they
# are read, so the wires are read before them and again after, as the hold gap measurement does.
proc read_wires {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::parasitics
  }
}
read_wires
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_wires

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set near 30.0

# tiles: the core in three columns and three rows, named by compass point
set core [$block getCoreArea]
set columns {west middle east}
set rows {south middle north}
proc tile {x y} {
  set core $::core
  set column [expr {min(2, max(0, int(3.0 * ($x - [$core xMin]) / [$core dx])))}]
  set row [expr {min(2, max(0, int(3.0 * ($y - [$core yMin]) / [$core dy])))}]
  set name [lindex $::rows $row]-[lindex $::columns $column]
  if {$name eq "middle-middle"} { return centre }
  return [regsub {^middle-|-middle$} $name {}]
}

# spare clusters in the layout, as boxes; none in a layout without spares
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName]  -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc cluster_distance {x y} {
  set nearest ""
  foreach box [dict values $::clusters] {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq ""} { return "" }
  return [expr {$nearest / $::scale}]
}

# kind, unit and centre of a path's start or end
proc describe {pin} {
  set name [get_full_name $pin]
  set inst [get_property $pin instance]
  if {$inst ne ""} { set inst [sta::sta_to_db_inst $inst] }
  if {$inst eq "" || $inst eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "slack table: no port $name" }
    set box [$bterm getBBox]
    switch -glob $name {
      s_axis_* { set interface "stream port" }
      m_axi_* { set interface "dram port" }
      tok_* { set interface "token port" }
      default { set interface "test port" }
    }
    return [list port $interface [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  # a macro's pin, not its centre, stands where a fix would reach it
  if {[$master isBlock]} {
    set kind macro
    set box [[sta::sta_to_db_pin $pin] getBBox]
  } elseif {[string match ICG* [$master getName]]} {
    set kind "clock gate"
  } else {
    set kind register
  }
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)} [$inst getName] -> unit
  return [list $kind $unit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the worst path to every constrained end
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 100000000 \
  -endpoint_path_count 1]
if {[llength $paths] == 0} { error "slack table: no timed end at $corner" }

set families {}
proc count {table key slack distance} {
  if {![dict exists $::families $table $key]} {
    dict set ::families $table $key [list 0 $slack 0 ""]
  }
  lassign [dict get $::families $table $key] ends worst close farthest
  incr ends
  set worst [expr {min($worst, $slack)}]
  if {$slack < $::near} {
    incr close
    if {$distance ne "" && ($farthest eq "" || $distance > $farthest)} { set farthest $distance }
  }
  dict set ::families $table $key [list $ends $worst $close $farthest]
}

set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double -strict $slack]} continue
  lassign [describe [get_property $path startpoint]] start_kind start_unit
  lassign [describe [get_property $path endpoint]] end_kind end_unit x y
  if {$start_kind eq "port"} { set start_kind "input port" }
  if {$end_kind eq "port"} { set end_kind "output port" }
  if {$end_kind eq "clock gate"} { set end_kind "clock gate enable" }
  set distance [cluster_distance $x $y]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  count kind "$start_kind -> $end_kind" $slack $distance
  count unit "$start_unit -> $end_unit" $slack $distance
  count region [tile $x $y] $slack $distance
  count all all $slack $distance
}

# the table must hold the timer's own worst end
set timer_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst eq "" || abs($worst - $timer_worst) > 0.05} {
  error "slack table: worst slack of the ends listed $worst ps, of the timer $timer_worst ps"
}

set report [open $::env(REPORTS_DIR)/slack_table.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "setup slack at $corner on $stage with $::env(SLACK_SDC) and $stage.spef, the worst path to each end"
line "[llength $paths] ends timed, [dict size $clusters] spare clusters in the layout"
line "close: ends under $near ps of slack; reach: the farthest of them from a spare cluster, Manhattan from the"
line "end cell's centre, or a macro pin's, to the cluster's box"
foreach {table title} {kind "by start and end kind" unit "by start and end unit" region "by region of the end" all "all"} {
  line ""
  line [format "%-46s %7s %9s %7s %9s" $title ends "worst ps" close "reach um"]
  set keys [lsort -command [list apply {{table a b} {
    expr {[lindex [dict get $::families $table $a] 1] < [lindex [dict get $::families $table $b] 1] ? -1 : 1}
  }} $table] [dict keys [dict get $families $table]]]
  foreach key $keys {
    lassign [dict get $families $table $key] ends worst close farthest
    line [format "%-46s %7d %9.1f %7d %9s" $key $ends $worst $close \
      [expr {$farthest eq "" ? "-" : [format %.1f $farthest]}]]
  }
}
close $report
