# ============================================================================
# grt_pre.tcl    routing resources for global routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/legalise.tcl

# Capacity held back per layer, more on the low layers where the cell pins
# and the rails take tracks, so that detailed routing finds room. Set here
# rather than in the floorplan, so that the placer does not read them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal met1-met4 -clock met3-met4
