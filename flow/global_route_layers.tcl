# Global-route capacity by layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Hold margin for the repair after global route. The flow keeps
# HOLD_SLACK_MARGIN for the tree stage only. Without a margin here the
# routed design missed removal at the fast corner by 10 ps (run-08), and
# with 50 ps sign-off's minimum-RC corner still found hold and output hold
# short by up to 54 ps (run-09).
set ::env(HOLD_SLACK_MARGIN) $::env(DSYNC_ROUTE_HOLD_MARGIN)
