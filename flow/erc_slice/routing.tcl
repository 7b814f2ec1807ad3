# GLOBAL ROUTE
# Capacity held back per layer for the detailed router. Heavier values (0.5 on M2 down to 0.2 on M5)
# left the slice's global route cycling through its overflow passes for over 20 minutes.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15}

# CLOCK LAYERS
# Clock nets route on the upper layers, as the tree builder estimated them (M5). On M2 to M5 the
# global router took r12's long clock nets down to resistive layers: one delay buffer of the tree
# went from about 30 ps to 142.7 ps and hold read -143.6 ps on 2,159 endpoints; with M4 and M5 the
# same database read -65.5 ps.
set clock_layers M4-M5

# DETAILED ROUTE
# r16 came down to two violations by iteration 16 and then spent over 20 minutes on one worker in
# iteration 41 with one left. The router stops at iteration 20; the ECO stage after it
# (flow/slew_eco.tcl) routes again and fails if a violation is left.
set route_end_iteration 20
