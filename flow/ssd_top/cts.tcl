# After the tree: constraints read again, so that port budgets count from the mean clock arrival
# at the registers, then repair

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
