# GLOBAL ROUTE
# Capacity held back per layer for the detailed router. Heavier values (0.5 on M2 down to 0.2 on M5)
# left the slice's global route cycling through its overflow passes for over 20 minutes.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15}

# DETAILED ROUTE
set route_end_iteration 64
