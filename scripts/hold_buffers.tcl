# Hold buffers of a layout by the path that each one serves and by the stage that added it. The repair names its
# buffers hold<N>, and the routed repair's own ones hold_end_<round>_<N>. A session can hold one database only, so
# the router is started once a stage with HOLD_LIST set, to write the names of that stage's hold buffers, and
# once more on the last stage, which reads those lists and classifies.
proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold(\d+|_end_\d+_\d+)$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      error "hold buffers: $name is a $master, not a buffer"
    }
    lappend names $name
  }
  return $names
}

proc stage_db {stage} {
  set file $::env(RESULTS_DIR)/$stage.odb
  if {![file readable $file]} { error "hold buffers: $file cannot be read" }
  return $file
}

# names of one stage
if {[info exists ::env(HOLD_LIST)]} {
  read_db [stage_db $::env(HOLD_STAGE)]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "hold buffers: $::env(HOLD_STAGE) holds no design" }
  set names [hold_buffer_names $block]
  set handle [open $::env(HOLD_LIST) w]
  puts $handle [join $names \n]
  close $handle
  puts "hold buffers: [llength $names] in $::env(HOLD_STAGE)"
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stages $::env(HOLD_STAGES)
set last [lindex $stages end]
read_db [stage_db $last]

# the stage's own constraints, with the reference pin of the port delays that the flow timed against
foreach file [list $::env(RESULTS_DIR)/$last.sdc $::env(RESULTS_DIR)/$last.spef] {
  if {![file readable $file]} { error "hold buffers: $file cannot be read" }
}
read_sdc $::env(RESULTS_DIR)/$last.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$last.spef
}
set block [ord::get_db_block]

# the stage that first holds each buffer
set first_stage {}
foreach stage [lrange $stages 0 end-1] {
  set file $::env(HOLD_LIST_DIR)/$stage.txt
  if {![file readable $file]} { error "hold buffers: no list of $stage ($file)" }
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne "" && ![dict exists $first_stage $name]} { dict set first_stage $name $stage }
  }
  close $handle
}

proc clock_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "hold buffers: [$inst getName] has no clock net on $pin_name" }
  return [[$pin getNet] getName]
}

# The worst hold path through the buffer names the path it serves. Scan shift comes first, then the ports, then
# the macros, then register pairs by the net on their clock pins, which is the leaf of the tree.
proc classify {name} {
  set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { error "hold buffers: no hold path through $name" }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set start_inst [sta::sta_to_db_inst [get_property $start instance]]
  set end_inst ""
  if {[get_property $end instance] ne ""} { set end_inst [sta::sta_to_db_inst [get_property $end instance]] }
  set start_port [expr {$start_inst eq "NULL"}]
  set end_port [expr {$end_inst eq "" || $end_inst eq "NULL"}]
  set end_pin [lindex [split [get_full_name $end] /] end]

  set start_register [expr {!$start_port && [$start_inst findITerm CLK] ne "NULL"}]

  if {$start_register && !$end_port && $end_pin eq "SI"} {
    set class "scan shift"
  } elseif {$start_port} {
    set class "input port"
  } elseif {!$end_port && [[$end_inst getMaster] isBlock]} {
    set class "macro input"
  } elseif {[[$start_inst getMaster] isBlock]} {
    set class "macro output"
  } elseif {$end_port} {
    set class "output port"
  } elseif {$start_register} {
    set start_leaf [clock_net $start_inst CLK]
    if {[$end_inst findITerm CLK] eq "NULL"} {
      error "hold buffers: $name serves [get_full_name $end], which has no clock pin"
    }
    set class [expr {$start_leaf eq [clock_net $end_inst CLK] ? "one leaf" : "across leaves"}]
  } else {
    error "hold buffers: $name serves [get_full_name $start] to [get_full_name $end], of no known class"
  }
  return [list $class [get_full_name $end] $slack]
}

set classes {"scan shift" "input port" "macro input" "macro output" "output port" "one leaf" "across leaves"}
set counts {}
set ends {}
set slacks {}
set names [hold_buffer_names $block]
foreach name $names {
  lassign [classify $name] class end slack
  set stage $last
  if {[dict exists $first_stage $name]} { set stage [dict get $first_stage $name] }
  dict incr counts "$class,$stage"
  dict incr counts "$class,all"
  dict incr counts "all,$stage"
  dict set ends $class $end 1
  dict lappend slacks $class $slack
}

set report [open $::env(REPORTS_DIR)/${last}_hold_buffers.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
set header [format "%-14s" class]
foreach stage $stages { append header [format " %9s" $stage] }
line "$header [format "%9s %9s %11s" total endpoints "slack min"]"
foreach class [concat $classes all] {
  set row [format "%-14s" $class]
  foreach stage $stages {
    set count 0
    if {[dict exists $counts "$class,$stage"]} { set count [dict get $counts "$class,$stage"] }
    append row [format " %9d" $count]
  }
  if {$class eq "all"} {
    append row [format " %9d" [llength $names]]
  } elseif {[dict exists $counts "$class,all"]} {
    set values [lsort -real [dict get $slacks $class]]
    append row [format " %9d %9d %8.1f ps" [dict get $counts "$class,all"] [dict size [dict get $ends $class]] \
      [lindex $values 0]]
  } else {
    append row [format " %9d %9d" 0 0]
  }
  line $row
}
foreach stage [lrange $stages 0 end-1] {
  set handle [open $::env(HOLD_LIST_DIR)/$stage.txt]
  set present [llength [string trim [read $handle]]]
  close $handle
  line "present in $stage: $present"
}
line "present in $last: [llength $names]"
close $report
