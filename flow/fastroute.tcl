# ROUTING LAYERS
# The clock trunk keeps to M6 and M7 (MIN_CLK_ROUTING_LAYER).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENT
# A quarter of each lower layer is kept for pin access. M5 to M7 hold no
# cell pins and carry long straight wires over the macros, where the router
# filled what global routing had left over: a run with 880 tracks of
# overflow, most of it on M6, routed with no violation from congestion
# (runs/r01).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
