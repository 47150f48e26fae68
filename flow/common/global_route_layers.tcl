# GLOBAL ROUTING CAPACITY
# The platform holds back a quarter of every layer. With 0.10 the bank's
# global routes end without overflow, and detailed routing still clears
# every marker in a few iterations.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Settings of the router's own, where a level has them
if {[info exists ::env(ROUTE_TOOL_SETTINGS)]} {
    source $::env(ROUTE_TOOL_SETTINGS)
}
