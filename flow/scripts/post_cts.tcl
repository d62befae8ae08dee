# Constraints again once the tree is built, then the timing repair that the stock step skips
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FOR_TREE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
