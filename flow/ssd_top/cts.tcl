# After the tree: watch clocks tapped early, engines' clocks balanced, constraints read again, repair
# The constraints are read again so that port budgets count from the mean clock arrival at
# the registers (the SDC's at_mean_arrival gives a plain -clock before the tree).

source $::env(TOP_FLOW_DIR)/watch_clocks.tcl
detailed_placement
source $::env(TOP_FLOW_DIR)/engine_clocks.tcl
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
