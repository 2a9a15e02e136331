# Routing: signals on M2 to M7 (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER), clocks kept on M4 to M7

export CLOCK_MIN_ROUTING_LAYER := M4

# Share of each layer's tracks that global routing leaves for the detailed router
export ROUTE_LAYER_ADJUSTMENT := 0.25

# Repair on global routes, in ps
export ROUTE_SETUP_MARGIN := 10
export ROUTE_HOLD_MARGIN := 5

# ECO on the routed database: repair rounds on extracted wires, and the slack they aim for in ps
export ECO_ROUNDS := 3
export ECO_SETUP_MARGIN := 5
# The flow's timer read the thinnest hold 1.5 to 2.5 ps above sign-off's at release 1.0 (a shift port
# path), so the ECO aims 3 ps higher than before, to keep sign-off's hold at 5 ps or more
export ECO_HOLD_MARGIN := 8
