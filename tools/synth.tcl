proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count [env_or NUM_CORES 8]

# slow corner, three thresholds, macros last
set libs {}
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
    lappend libs {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  lappend libs $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan flops and clock gates come from the netlist alone
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* ASYNC_DFF* DFFASRHQN* DFFLQ* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$libs
read_lef $::env(TECH_LEF)
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# registers stay as written, so that the netlist pairs with the source and the scan chains hold every bit
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# modules are optimised across their borders and kept only to name the cells by unit
set_keep_hierarchy -all -across
set_flatten_separator .

read_rtl -top $::env(DESIGN_NAME) -include $root/rtl {*}[lmap file $::env(DESIGN_FILES) { file join $root $file }]
read_sdc -read_dir /opt/signoff -read_dir $root/constraints $root/constraints/lrm_flow.sdc

synthesize -effort high -stages $results/stages
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_stat.txt
write_netlist -flat -paths $results/1_2_yosys.v

# cells by unit
set units {u_reset u_ctrl u_hash u_hist u_index u_verify u_resolve u_axi u_bist}
foreach unit $units { set count($unit) 0 }
set count(top) 0
foreach cell [get_cells *] {
  set name [get_name $cell]
  set owner top
  foreach unit $units {
    if {[string match "$unit*" $name]} { set owner $unit; break }
  }
  incr count($owner)
}
set out [open $reports/synth_units.txt w]
puts $out [format "%-10s %8s" unit cells]
set total 0
foreach unit [concat $units top] {
  puts $out [format "%-10s %8d" $unit $count($unit)]
  incr total $count($unit)
}
puts $out [format "%-10s %8d" total $total]
close $out
