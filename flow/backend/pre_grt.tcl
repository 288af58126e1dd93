# LAYER ADJUSTMENTS
# The first global route used M2 to 53% and M7 to 2%, with no overflow. Taking more of M2 and M3 moves wires
# up, where the detailed router has room to spare.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
