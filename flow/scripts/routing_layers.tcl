# Signals route on Metal2 to Metal5; Metal1 holds the cell pins and the rails.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A flat reserve of 30 % per layer keeps placement from packing cells that
# global routing cannot reach.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
