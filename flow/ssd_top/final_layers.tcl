# Resistance of M8 and M9 for the final report, as the kit's extraction rules give it

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
