# After the outline: scan flops in place of the top's own plain ones, as in the engine

source $::env(ENGINE_FLOW_DIR)/scan_swap.tcl

# The swap makes each flop anew, and the timer drops the crossing exceptions that named the old
# ones; reading the constraints again puts them on the new flops.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
