# Signals route on Metal2 to Metal5; Metal1 holds the cell pins and the rails.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A level can keep the nets of its clock trunk on the upper layers.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
}

# A flat reserve of 30 % per layer keeps placement from packing cells that
# global routing cannot reach.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
