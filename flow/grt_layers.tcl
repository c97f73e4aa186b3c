# ==========================================================================
# grt_layers.tcl : global-route capacity of the horizontal layers
# ==========================================================================

# The banks block M2 to M4 over their area, and the only horizontal layer
# over them is M6. With the platform's 25% reserve on every layer, global
# routing of run 011 ended with 135 overflows on M2, M4 and M6, all at
# x = 80 to 100 um around negative bank 1, while the layers as a whole were
# 27 to 54% used. A reserve of 15% on M4 and M6 left 9 overflows in the one
# cell at the bank's south-east corner that straddles its lower edge. With
# 10% on M4 and M6 the route of the same clock-tree database ended without
# overflow (run 012). M2, where the cells' pins are reached, keeps 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
