# LAYERS
# Signals on M2 to M7 and clocks on M4 to M7. The reserved M7 bands are
# routing obstructions, which the router keeps clear.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
