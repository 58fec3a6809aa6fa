# -----------------------------------------------------------------------------
# global_route.tcl  Full M7 capacity for the north row's nets
# -----------------------------------------------------------------------------
# Over a slice the top has M7 alone, and the nets to the north row's pins
# climb it above their pin groups, up to 129 pins in 10 um. The platform's
# 25% reduction left too few tracks there (run T-PL-6), so M7 keeps its whole
# capacity. Elsewhere the top uses under 3% of M7.
set_global_routing_layer_adjustment M7 0.0

# The lower layers keep 85% of their tracks for the global route instead of
# the platform's 75%. At 75% the router left 111 to 145 overflow in the south
# band over the drain after 25 rounds, then took a clock net's non-default
# rule off and started over (runs T-GR-5 and T-GR-7); at 85% it ended with
# no overflow after 13 rounds (run T-GR-8).
set_global_routing_layer_adjustment M2-M6 0.15

# The clock nets take M5 to M7, at 12 to 19 ohm/um against M4's 20: on M4
# and below the slices' branch took 60 to 90 ps for each 100 um leg at SS
# (run T-GR-13).
set_routing_layers -clock M5-M7
