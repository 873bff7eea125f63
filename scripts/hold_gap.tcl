# A session holds one set of corners, so the router is started once for the sign-off's reading of FF hold, which
# writes its ends to HOLD_GAP_LIST, and once for the routed repair's reading, which reads that list as
# HOLD_GAP_AGAINST, classes each end by its worst path and reports the flow's slack less the sign-off's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/$::env(HOLD_GAP_STAGE).odb
foreach file [list $database $::env(HOLD_GAP_SDC) $::env(HOLD_GAP_SPEF)] {
  if {![file readable $file]} { error "hold gap: $file cannot be read" }
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The port delays count from the register nearest the mean clock arrival, which the constraints pick when they
# are read, so the wires are read first. They are read again after the constraints, as the sign-off does,
# because a load set after an arrival was asked for reaches the timer only with a new reading.
proc read_wires {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_GAP_SPEF)
  }
}
read_wires
set ::clock_tree_built 1
read_sdc $::env(HOLD_GAP_SDC)
set_propagated_clock [all_clocks]
read_wires
if {[info commands at_mean_arrival] ne ""} {
  set reference [lindex [at_mean_arrival clk] end]
  if {$reference ne "clk"} { set reference [get_full_name $reference] }
  puts "hold gap: port delays count from $reference"
}

# ends within reach of failing at the fast corner, 25 ps in the report and up to 60 ps in the lists
set corner fast
set reach 25.0
set listed 60.0
if {$corner ni $::env(CORNERS)} { error "hold gap: no corner $corner among $::env(CORNERS)" }

proc hold_ends {arguments} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $::corner -endpoint_path_count 1 {*}$arguments] {
    dict set ends [get_full_name [get_property $path endpoint]] $path
  }
  return $ends
}
set ends [hold_ends [list -slack_max $listed -group_path_count 10000000]]
if {[dict size $ends] == 0} { error "hold gap: no hold end within $listed ps at $corner" }
puts "hold gap: [dict size $ends] ends within $listed ps at $corner, $::env(HOLD_GAP_SDC), $::env(HOLD_GAP_SPEF)"

set handle [open $::env(HOLD_GAP_LIST) w]
dict for {end path} $ends {
  puts $handle [format "%s %.3f" $end [get_property $path slack]]
}
close $handle

if {![info exists ::env(HOLD_GAP_AGAINST)]} { exit }

# the other session's slacks
if {![file readable $::env(HOLD_GAP_AGAINST)]} { error "hold gap: $::env(HOLD_GAP_AGAINST) cannot be read" }
set other {}
set handle [open $::env(HOLD_GAP_AGAINST)]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { error "hold gap: cannot read line '$line'" }
  dict set other {*}$line
}
close $handle
if {[dict size $other] == 0} { error "hold gap: $::env(HOLD_GAP_AGAINST) lists no end" }

# An end within reach in the other session alone is timed here by itself.
set untimed {}
dict for {end slack} $other {
  if {$slack >= $reach || [dict exists $ends $end]} continue
  set pin [get_pins -quiet $end]
  if {[llength $pin] == 0} { set pin [get_ports -quiet $end] }
  if {[llength $pin] == 0} { error "hold gap: $end is no pin of this layout" }
  set found [hold_ends [list -to $pin]]
  if {[dict exists $found $end]} {
    dict set ends $end [dict get $found $end]
  } else {
    lappend untimed $end
  }
}

proc clock_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "hold gap: [$inst getName] has no clock net on $pin_name" }
  return [[$pin getNet] getName]
}

# The classes of the hold buffers' count: scan shift first, then the ports, the macros and register pairs by the
# leaf of the tree on their clock pins. A clock gate's enable and the like are other.
proc classify {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_inst [sta::sta_to_db_inst [get_property $start instance]]
  set end_inst ""
  if {[get_property $end instance] ne ""} { set end_inst [sta::sta_to_db_inst [get_property $end instance]] }
  set start_port [expr {$start_inst eq "NULL"}]
  set end_port [expr {$end_inst eq "" || $end_inst eq "NULL"}]
  set end_pin [lindex [split [get_full_name $end] /] end]
  set start_register [expr {!$start_port && [$start_inst findITerm CLK] ne "NULL"}]
  set end_register [expr {!$end_port && [$end_inst findITerm CLK] ne "NULL"}]

  if {$start_register && $end_register && $end_pin eq "SI"} { return "scan shift" }
  if {$start_port} { return "input port" }
  if {!$end_port && [[$end_inst getMaster] isBlock]} { return "macro input" }
  if {[[$start_inst getMaster] isBlock]} { return "macro output" }
  if {$end_port} { return "output port" }
  if {$start_register && $end_register && ![string match ICG* [[$end_inst getMaster] getName]]} {
    return [expr {[clock_net $start_inst CLK] eq [clock_net $end_inst CLK] ? "one leaf" : "across leaves"}]
  }
  return other
}

set classes {"scan shift" "input port" "macro input" "macro output" "output port" "one leaf" "across leaves" other}
set gaps {}
set rows {}
set unmatched {}
dict for {end path} $ends {
  set slack [get_property $path slack]
  set other_slack [expr {[dict exists $other $end] ? [dict get $other $end] : ""}]
  if {$slack >= $reach && ($other_slack eq "" || $other_slack >= $reach)} continue
  set class [classify $path]
  if {$other_slack eq ""} {
    dict incr unmatched $class
    continue
  }
  set gap [expr {$slack - $other_slack}]
  dict lappend gaps $class $gap
  dict lappend gaps all $gap
  lappend rows [list $gap $class $slack $other_slack $end]
}
if {[llength $rows] == 0} { error "hold gap: no end within $reach ps is timed in both sessions" }

# The 1st percentile is the gap that one end in a hundred exceeds.
proc share {values fraction} {
  set sorted [lsort -real -decreasing $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

set report [open $::env(REPORTS_DIR)/$::env(HOLD_GAP_STAGE)_hold_gap.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "hold slack at $corner, ends within $reach ps of failing in either session"
line "  here:    $::env(HOLD_GAP_STAGE), $::env(HOLD_GAP_SDC), corners $::env(CORNERS), $::env(HOLD_GAP_SPEF)"
line "  against: $::env(HOLD_GAP_AGAINST)"
line "  [llength $untimed] ends within $reach ps against are not timed here[expr {[llength $untimed] ? ", such as [lindex $untimed 0]" : ""}]"
line ""
line [format "%-14s %7s %9s %9s %9s %9s %11s" class ends median "1st pct" max least "here only"]
foreach class [concat $classes all] {
  set alone 0
  if {$class eq "all"} {
    foreach count [dict values $unmatched] { incr alone $count }
  } elseif {[dict exists $unmatched $class]} {
    set alone [dict get $unmatched $class]
  }
  if {![dict exists $gaps $class]} {
    if {$alone} { line [format "%-14s %7d %9s %9s %9s %9s %11d" $class 0 - - - - $alone] }
    continue
  }
  set values [dict get $gaps $class]
  line [format "%-14s %7d %9.2f %9.2f %9.2f %9.2f %11d" $class [llength $values] [share $values 0.5] \
    [share $values 0.01] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] $alone]
}
line ""
line [format "%-14s %8s %8s %8s  %s" class gap flow against end]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  lassign $row gap class slack other_slack end
  line [format "%-14s %8.2f %8.2f %8.2f  %s" $class $gap $slack $other_slack $end]
}
close $report

# Each class's largest gap must lie below the floor of the routed repair's class that holds it.
source [file join [file dirname [info script]] .. flow hold_classes.tcl]
set repair_class {"scan shift" scan "input port" port "macro input" macro "one leaf" registers "across leaves" registers}
set floors {}
foreach {class floor margin} $hold_classes { dict set floors $class $floor }
set misses 0
dict for {class repaired} $repair_class {
  if {![dict exists $floors $repaired]} { error "hold gap: no floor for class $repaired" }
  if {![dict exists $gaps $class]} continue
  set largest [tcl::mathfunc::max {*}[dict get $gaps $class]]
  set floor [dict get $floors $repaired]
  set ok [expr {$largest < $floor}]
  if {!$ok} { incr misses }
  puts [format "hold gap: %s, largest gap %.2f ps, floor %s ps: %s" $class $largest $floor [expr {$ok ? "pass" : "FAIL"}]]
}
if {$misses} { error "hold gap: $misses classes reach their floor" }
