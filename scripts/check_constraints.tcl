# One mode's constraints on a stage of the layout, at the slow corner. Every register must have a clock and every
# end a constraint, which in shift needs the clock to pass the clock gates, and the checks at the macro inputs
# must carry the macros' 10% derate.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(CHECK_MODE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/constraints_$mode.txt w]
set failures 0
proc result {ok text} {
  global report failures
  set line "[expr {$ok ? "pass" : "FAIL"}]: $text"
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

# registers without a clock and ends without a constraint
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]
set unclocked 0
set unconstrained 0
foreach line [split [string trim $text] "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {There (?:are|is) (\d+) unclocked register} $line -> count]} {
    set unclocked $count
  } elseif {$line ne ""} {
    result 0 "$mode: unread line of check_setup: $line"
  }
}
result [expr {$unclocked == 0}] "$mode: $unclocked register clock pins without a clock"
result [expr {$unconstrained == 0}] "$mode: $unconstrained ends without a constraint"

# macro checks: the library's 50 ps setup and hold, each 10% larger
set library_check 50.0
set derate 1.10
set tolerance 0.05
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  set macro [lindex [get_cells -hierarchical -filter "ref_name == $master"] 0]
  if {$macro eq ""} {
    result 0 "$mode: no instance of $master"
    continue
  }
  set pin [get_pins -of_objects $macro -filter "lib_pin_name == ce_in"]
  foreach {delay role} {max setup min hold} {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
      result 0 "$mode: [get_full_name $pin] has no $role check"
      continue
    }
    set check [expr {[sta::time_sta_ui [[lindex $ends 0] margin]]}]
    set expected [expr {$library_check * $derate}]
    result [expr {abs($check - $expected) <= $tolerance}] \
      [format "%s: %s %s check %.2f ps, expected %.2f" $mode [get_full_name $pin] $role $check $expected]
  }
}

close $report
if {$failures > 0} {
  puts "constraint check: $failures failed in $mode"
  exit 1
}
puts "constraint check: pass in $mode"
