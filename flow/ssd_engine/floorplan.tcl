# After the outline: scan flops in place of plain ones

source $::env(ENGINE_FLOW_DIR)/scan_swap.tcl
