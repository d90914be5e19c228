# After global routing: clock arrival and slack on the routes' wires

estimate_parasitics -global_routing
source $::env(TOP_FLOW_DIR)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
