# M2 to M4 keep a quarter of their tracks for pin access and the macros' pin edges. M5 to M7 carry no cell
# pins, so they keep less, which is where the wires over the macro block run.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
