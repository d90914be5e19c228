# Port buffers back at their pins, then setup repair after detailed placement

source $::env(TOP_FLOW_DIR)/port_buffers.tcl
detailed_placement

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
