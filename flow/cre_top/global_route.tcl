# -----------------------------------------------------------------------------
# global_route.tcl  Full M7 capacity for the north row's nets
# -----------------------------------------------------------------------------
# Over a slice the top has M7 alone, and the nets to the north row's pins
# climb it above their pin groups, up to 129 pins in 10 um. The platform's
# 25% reduction left too few tracks there (run T-PL-6), so M7 keeps its whole
# capacity. Elsewhere the top uses under 3% of M7.
set_global_routing_layer_adjustment M7 0.0
