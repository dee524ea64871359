# ----------------------------------------------------------------------
# global_route.tcl    Routing layers and capacity for global routing
# ----------------------------------------------------------------------

# Signals use M2 to M7. M1 holds the cell pins and followpins, and M8 and
# M9 carry only the power mesh.
set_routing_layers -signal M2-M7

# Clock nets stay on M4 and up, where the tree was modelled
set_routing_layers -clock M4-M7

# Capacity held back for the detailed router on every signal layer
set_global_routing_layer_adjustment M2-M7 0.25
