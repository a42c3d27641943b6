# LAYERS
# Signals on M2 to M7 and clocks on M4 to M7. The reserved M7 bands are
# routing obstructions, which the router keeps clear.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 carries the pin access of every cell, and the first detailed route had
# most of its 20,000 first-pass violations there (end-of-line keep-out,
# spacing, shorts). Less of M2 and M3 is offered to the global router, so
# more wire goes to M4 to M6, which were under 30% used.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
