# M2 to M4 keep a quarter of their tracks for pin access and the macros' pin edges. M5 to M7 carry no cell
# pins, so they keep less, which is where the wires over the macro block run.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# The repair after global routing has its own hold margin, and the router's hold settings of the tool folder.
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
set ::router_hold_args {}
if {[info exists ::env(ROUTER_HOLD_ARGS)]} { set ::router_hold_args $::env(ROUTER_HOLD_ARGS) }
if {[info procs ::repair_timing_helper] ne "" && [info procs ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  # The port delays count from the register nearest the mean clock arrival. The stage's constraints keep the
  # register that the tree stage picked on placement estimates, before it balanced the tree, which read the input
  # ends up to 13 ps from where the global routes put them, so the repair reads the project's constraints again.
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    ::repair_timing_helper_stock {*}$args {*}$::router_hold_args
  }
}
