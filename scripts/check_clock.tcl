# One corner a session, as in sign-off, so that each corner's arrivals are its own. The constraints are read
# from the project, because the stage's copy names the slow library's driving cell.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(STAGE_DB).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Limits. Port registers keep within 30 ps of the mean register arrival, from which the port budgets count.
# The insertion delay bound guards the tree settings against the stock ones, which gave up to 480 ps at the slow
# corner. Tuned, they gave 315 ps on release 1.5's third layout and 367 ps on its fourth, whose 30,286 registers
# took 72 mm of clock wire. A macro is clocked at most 20 ps after, or 30 ps before, the registers that it
# exchanges data with, at a clean slew.
set port_skew_limit 30.0
set insertion_limit 380.0
set macro_late_limit 20.0
set macro_early_limit 30.0
set slew_limit 60.0
if {[info exists ::env(CHECK_CLOCK_LIMITS)]} {
  foreach {name value} $::env(CHECK_CLOCK_LIMITS) { set $name $value }
}

set report [open $::env(REPORTS_DIR)/$::env(STAGE_DB)_clock_$corner.txt w]
set failures 0
proc result {ok text} {
  global report failures
  set line "[expr {$ok ? "pass" : "FAIL"}]: $text"
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc register_clock {pin} {
  set inst [get_property $pin instance]
  if {$inst eq ""} { return "" }
  set clock [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock] == 0 || ![get_property $clock is_register_clock]} { return "" }
  return $clock
}

# registers behind the inputs and ahead of the outputs, the clock and the test enables aside
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk scan_en test_mode}} continue
  foreach end [get_fanout -from $port -endpoints_only] {
    set clock [register_clock $end]
    if {$clock ne ""} { dict set port_registers [get_full_name $clock] 1 }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach start [get_fanin -to $port -startpoints_only] {
    if {[get_property $start is_register_clock]} { dict set port_registers [get_full_name $start] 1 }
  }
}
set port_registers [dict keys $port_registers]

# registers that each macro exchanges data with: those that feed its inputs and those that take its outputs
set macro_neighbours {}
foreach macro [get_cells -hier *u_macro] {
  set name [get_full_name $macro]
  set neighbours {}
  foreach pin [get_pins $name/*] {
    if {[get_name $pin] eq "clk" || [get_property $pin direction] ne "input"} continue
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_property $start is_register_clock]} { dict set neighbours [get_full_name $start] 1 }
    }
  }
  foreach end [get_fanout -from [get_pins $name/rd_out*] -endpoints_only] {
    set clock [register_clock $end]
    if {$clock ne ""} { dict set neighbours [get_full_name $clock] 1 }
  }
  dict set macro_neighbours $name [dict keys $neighbours]
}

set all_registers {}
foreach inst [get_cells -hier *] {
  set clock [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock] && [get_property $clock is_register_clock]} { lappend all_registers [get_full_name $clock] }
}

set arrival {}
foreach pin $all_registers {
  dict set arrival $pin [get_property [get_pins $pin] arrival_max_rise]
}
set register_mean [mean [dict values $arrival]]

set port_arrivals [lmap pin $port_registers { dict get $arrival $pin }]
set low [tcl::mathfunc::min {*}$port_arrivals]
set high [tcl::mathfunc::max {*}$port_arrivals]
set port_mean [mean $port_arrivals]
set spread [expr {max($high - $register_mean, $register_mean - $low)}]
result [expr {$spread <= $port_skew_limit}] [format "%s: %d port registers %.1f to %.1f ps, within %.1f ps of the register mean %.1f ps (limit %.0f)" \
  $corner [llength $port_registers] $low $high $spread $register_mean $port_skew_limit]
set port_order [lsort -real -decreasing -index 1 [lmap pin $port_registers { list $pin [dict get $arrival $pin] }]]
foreach pin [lrange $port_order 0 4] {
  puts $report [format "  latest port register %-60s %8.1f" {*}$pin]
}
foreach pin [lreverse [lrange $port_order end-4 end]] {
  puts $report [format "  earliest port register %-58s %8.1f" {*}$pin]
}
if {$corner eq "slow"} {
  result [expr {$port_mean <= $insertion_limit}] [format "slow: insertion delay at the port registers %.1f ps (limit %.0f)" $port_mean $insertion_limit]
}

puts $report [format "\n%-52s %8s %8s %8s %8s %8s %6s" macro latency slew "regs min" mean max count]
set offsets {}
set slews {}
set faults {}
dict for {name neighbours} $macro_neighbours {
  set pin [get_pins $name/clk]
  set latency [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set values [lmap neighbour $neighbours { dict get $arrival $neighbour }]
  if {[llength $values] == 0} { set values [list $register_mean] }
  set reference [mean $values]
  puts $report [format "%-52s %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $name $latency $slew \
    [tcl::mathfunc::min {*}$values] $reference [tcl::mathfunc::max {*}$values] [llength $neighbours]]
  set offset [expr {$latency - $reference}]
  lappend offsets $offset
  lappend slews $slew
  if {$offset > $macro_late_limit || $offset < -$macro_early_limit || $slew > $slew_limit} { lappend faults $name }
}
result [expr {[llength $faults] == 0}] [format "%s: %d macros clocked %.1f to %.1f ps from their registers, slew %.1f to %.1f ps (%d outside +%.0f/-%.0f ps or over %.0f ps%s)" \
  $corner [dict size $macro_neighbours] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [llength $faults] $macro_late_limit $macro_early_limit \
  $slew_limit [expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]]

# every macro is clocked through its own clock gate and one buffer, the gate hung on the tree with a live enable
proc driver_cell {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set ungated {}
dict for {name neighbours} $macro_neighbours {
  set pin [sta::sta_to_db_pin [get_pins $name/clk]]
  set buffer [driver_cell [$pin getNet]]
  set gate NULL
  if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
    set gate [driver_cell [[$buffer findITerm A] getNet]]
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
      || [llength [[[$gate findITerm GCLK] getNet] getITerms]] != 2
      || [[$gate findITerm CLK] getNet] eq "NULL"} {
    lappend ungated $name
    continue
  }
  set enable [driver_cell [[$gate findITerm ENA] getNet]]
  if {$enable eq "NULL" || [string match TIE* [[$enable getMaster] getName]]} { lappend ungated $name }
}
result [expr {[llength $ungated] == 0}] [format "%s: %d of %d macros clocked through their own clock gate and one buffer%s" \
  $corner [expr {[dict size $macro_neighbours] - [llength $ungated]}] [dict size $macro_neighbours] \
  [expr {[llength $ungated] ? ", not so [lindex $ungated 0]" : ""}]]
close $report

puts "clock check: [expr {$failures ? "FAIL" : "pass"}] ($::env(STAGE_DB), $corner)"
if {$failures} { exit 1 }
