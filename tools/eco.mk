# ============================================================================
# eco.mk    Router hook of the metal ECO
# ============================================================================

# The router's per-net layer rule for the nets that a metal ECO reroutes
export ECO_ROUTE_HOOK := $(abspath tools/eco_route.tcl)
