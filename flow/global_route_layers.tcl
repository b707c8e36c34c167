# Global-route capacity by layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Hold margin for the repair after global route. The flow keeps
# HOLD_SLACK_MARGIN for the tree stage only, and without a margin here the
# routed design missed removal at the fast corner by 10 ps (run-08).
set ::env(HOLD_SLACK_MARGIN) $::env(DSYNC_ROUTE_HOLD_MARGIN)
