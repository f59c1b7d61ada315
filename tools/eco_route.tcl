# ============================================================================
# eco_route.tcl    Layer range of nets that a metal ECO reroutes
# ============================================================================

# The router's own per-net rule: it keeps these nets on the given layers
# and reroutes any piece of them that lies above.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) \
    [get_nets [lmap net $route_nets { $net getName }]]
