# Global routing capacity: the platform reserves a quarter of every layer for the detailed router. The
# edges over that capacity lay on M4 and M6, all with free tracks, so the layers from M4 up keep a
# smaller reserve, and M6, which carries most of the long east-west wires and whose power straps take tracks
# from the same edges, none.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing repair on the global routes runs in the stock step after this hook, so the repair command
# itself takes the router's hold repair arguments from the tool settings
if {[info commands repair_timing_stock] eq ""} {
  set body "repair_timing_stock {*}\$args $::env(HOLD_REPAIR_ARGS)"
  rename repair_timing repair_timing_stock
  proc repair_timing {args} $body
}
