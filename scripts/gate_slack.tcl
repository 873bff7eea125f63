# Worst slack of the macro clock gates' enables and of the macros' ce_in pins, by macro group, in func on the
# final layout with its extracted parasitics, for the corner in CORNERS.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner [lindex $::env(CORNERS) 0]

set groups {
  "bucket cache"           u_index.g_bucket*.u_bucket_ram   16
  "sketch"                 u_hist.g_row*.u_row_ram          8
  "write-combining buffer" u_index.g_wcb*.u_wcb_ram         8
  "delay line"             u_verify.g_dline*.u_dline_ram    4
  "candidate lines"        u_verify.g_pool*.u_pool_ram      4
  "token FIFO"             u_resolve.g_fifo*.u_fifo_ram     2
}
foreach {group pattern count} $groups {
  set enables [get_pins -quiet $pattern.u_clock_gate.u_icg/ENA]
  set inputs [get_pins -quiet $pattern.*.u_macro/ce_in]
  if {[llength $enables] != $count || [llength $inputs] != $count} {
    error "gate slack: $group has [llength $enables] gates and [llength $inputs] macros, not $count"
  }
  set setup [tcl::mathfunc::min {*}[lmap pin $enables { get_property $pin slack_max }]]
  set hold [tcl::mathfunc::min {*}[lmap pin $enables { get_property $pin slack_min }]]
  set macro [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]
  puts [format "gate slack: %-24s %s, %2d gates, enable setup %6.1f ps, hold %6.1f ps, ce_in setup %6.1f ps" \
    $group $corner $count $setup $hold $macro]
}
