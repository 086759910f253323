# Global routing layers

# Route signals on M2 to M7 and the clock on M4 to M7, where the tree's wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router. Reserving 0.5 on M2, 0.4 on M3
# and 0.3 above left overflow over the middle SRAM pair after 60 iterations.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
