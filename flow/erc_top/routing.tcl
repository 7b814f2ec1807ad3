# GLOBAL ROUTE
# Capacity held back per layer for the detailed router. Heavier values (0.5 on M2 down to 0.2 on M5)
# left the slice's global route cycling through its overflow passes for over 20 minutes.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# CLOCK LAYERS
# Clock nets route on the upper layers, as the tree builder estimated them (M5). On M2 to M5 the
# global router took r12's long clock nets down to resistive layers: one delay buffer of the tree
# went from about 30 ps to 142.7 ps and hold read -143.6 ps on 2,159 endpoints; with M4 and M5 the
# same database read -65.5 ps. r31 took them to M6 and M7 alone, estimated on M6, and read worse at
# global route (-182.3 against r30c's -146.5 ps).
set clock_layers M4-M7

# DETAILED ROUTE
# As in the slice, the router stops at iteration 20 and the stage after it lists what is left.
set route_end_iteration 20
