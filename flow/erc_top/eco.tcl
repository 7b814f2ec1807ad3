# ECO SETTINGS (flow/slew_eco.tcl)
# The top's timing is not closed (r27 read -222.7 ps of setup and -81.7 ps of hold at global route),
# and hold repair leaves a miss where its buffer would break setup, so the rounds can't end clean.
# The misses of the last round go to sign-off, listed in reports/eco_left.txt, so that the top is
# still filled and its views and GDS are written.
set eco_leave_misses 1

# No round for now. r27's first round on the routed top had 1,786 slew misses (pins within 5% of a
# limit included) and -109.0 ps of hold at the fast corner. With its 603 changed cells and 1,144
# rerouted nets the router, in two runs of the stage, spent 36 and 40 minutes without ending its first
# iteration (13,100 violations at 60% in the first run), stopping on pins without access points
# (DRT-1231) in the first attempts of each run. While the top's setup fails by over 200 ps
# its first pass through sign-off takes the routed top as it is, with every miss listed in
# reports/eco_left.txt; the padding and attempts below serve when rounds are taken again.
set eco_rounds 0

# r27's first round placed 603 new and resized cells among the top's locked cells, and the router
# stopped twice (DRT-1231) on pins of untouched flops (an SE and an SI pin), each time on another
# pin, ten minutes into each attempt. The new cells keep a site free on each side and the router
# gets eight attempts; with the padding the router still stopped on the same SE pin
# (g_strip[0].u_north_strip/req0_length[1]) in its first attempt, so the padding alone does not
# cure it.
set eco_padding 1
set eco_route_attempts 8
