# ECO SETTINGS (flow/slew_eco.tcl)
# The top's timing is not closed (r27 read -222.7 ps of setup and -81.7 ps of hold at global route),
# and hold repair leaves a miss where its buffer would break setup, so the rounds can't end clean.
# The misses of the last round go to sign-off, listed in reports/eco_left.txt, so that the top is
# still filled and its views and GDS are written.
set eco_leave_misses 1

# One round: r27's first round on the routed top had 1,786 slew misses (pins within 5% of a limit
# included) and -109.0 ps of hold at the fast corner; the hold misses that remain after a round sit
# on paths whose setup fails, and a round reroutes everything it touched, so later rounds would
# mend little while the top's timing is open.
set eco_rounds 1

# r27's first round placed 603 new and resized cells among the top's locked cells, and the router
# stopped twice (DRT-1231) on pins of untouched flops (an SE and an SI pin), each time on another
# pin, ten minutes into each attempt: the new cells now keep a site free on each side, and the
# router gets eight attempts.
set eco_padding 1
set eco_route_attempts 8
