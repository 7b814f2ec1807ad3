# GLOBAL ROUTE
# Capacity held back per layer for the detailed router. Heavier values (0.5 on M2 down to 0.2 on M5)
# left the slice's global route cycling through its overflow passes for over 20 minutes.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# CLOCK LAYERS
# Clock nets route on M6 and M7 alone, which the grid leaves free but for its stacks (r30c's global
# route used 14% and 1% of them). On M4 to M7 the router detoured clock nets through the crowded
# south strip: r29's 94 um net clk_gates_south_u_slice4_net took 267 guide tiles, 162 on M4, and
# read 72.9 ps of wire against 41.9 ps extracted; r30c's clk mean went from 1,082.8 ps at the tree
# stage to 1,261.3 ps at global route (SS) while the read skid's leaf moved 28 ps. On M2 to M5,
# r12's tree had lost up to 110 ps a buffer on resistive layers.
set clock_layers M6-M7

# DETAILED ROUTE
# As in the slice, the router stops at iteration 20 and the stage after it lists what is left.
set route_end_iteration 20
