# Slack at global route, kept for the gate ahead of detailed routing
source $::env(FLOW_SCRIPTS)/corner_slack.tcl
write_route_gate_slack
report_corner_slack "Global route"
