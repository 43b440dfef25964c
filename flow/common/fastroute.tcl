# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# global route capacity
# metal2 carries most pin access and keeps the widest reserve. Metal3 stays
# at 0.15 where no metal5 lies above it to share the east-west load.
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(MAX_ROUTING_LAYER) eq "Metal4"} {
  set_global_routing_layer_adjustment Metal3 0.15
} else {
  set_global_routing_layer_adjustment Metal3 0.5
}
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
