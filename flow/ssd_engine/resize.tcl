# Scan enable tree
# scan_en is held by case analysis in the functional constraints, and the timer then gives
# its net no slew, so the flow's own repair leaves every scan flop and clock gate on the port
# buffer. Sign-off holds that net to the slew limit all the same. The case is lifted for one
# repair, with room for the wires that routing adds, and set again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(ENGINE_SCAN_EN_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
