# After the tree: port budgets from the mean clock arrival, then repair

# The stock step repairs before this hook, against port delays taken from
# the ideal clock. We skip that repair, read our constraints again with the
# tree in place, so that at_mean_arrival finds its reference registers,
# and repair here.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
