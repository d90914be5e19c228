# After the tree: bank clocks tapped early, constraints read again, repair
# The constraints are read again so that port budgets count from the mean clock arrival at
# the registers (the SDC's at_mean_arrival gives a plain -clock before the tree).

source $::env(ENGINE_FLOW_DIR)/bank_clocks.tcl
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(ENGINE_FLOW_DIR)/clock_report.tcl
