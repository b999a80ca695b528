# ============================================================
# global_route_layers.tcl
# Per-layer capacity adjustment for global routing
# ============================================================

# Sourced before global routing only, so that placement keeps the flat
# adjustment of fastroute.tcl. Crowding Metal2 slows detailed routing
# most; the upper layers keep most of their tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2       0.65
set_global_routing_layer_adjustment Metal3       0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The repairs after global routing estimate at sign-off's corners
source $::env(FLOW_COMMON_DIR)/signoff_rc.tcl
