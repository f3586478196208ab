# PARASITICS
source $platform/setRC.tcl
# Clock wires run on M5 and above, whose resistance is under half the platform's mixed figure.
set_wire_rc -clock -layer M5
# The platform gives M8 and M9 no resistance, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates then follow the extraction rules that sign-off uses.
follow_extraction_rules $platform/rcx_patterns.rules

# ROUTING LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
