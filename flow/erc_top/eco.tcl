# ECO SETTINGS (flow/slew_eco.tcl)
# The top's timing is not closed (r27 read -222.7 ps of setup and -81.7 ps of hold at global route),
# and hold repair leaves a miss where its buffer would break setup, so the rounds can't end clean.
# The misses of the last round go to sign-off, listed in reports/eco_left.txt, so that the top is
# still filled and its views and GDS are written.
set eco_leave_misses 1

# No round. Its repairs are not yet right for the top: on a copy of r27 (eco27g) the round's hold
# cell on the arbiter's shared grant net cost 728.7 ps of setup, and its slew buffers beside the
# drivers left 1,591 pins over the limit against r27's 393, after a whole detailed route of
# 7,791 s. The stage therefore only extracts and fills, and every miss goes to sign-off. The
# settings below serve the round once it is turned on again.
set eco_rounds 0

# The router reads the whole routed top again and works every box of the die in its first iteration,
# however few nets changed (about 40 minutes on 8 threads, as long as a full route's).

# r27's first round placed 603 new and resized cells among the top's locked cells, and the router
# stopped twice (DRT-1231) on pins of untouched flops (an SE and an SI pin), each time on another
# pin, ten minutes into each attempt. The new cells keep a site free on each side and the router
# gets eight attempts; with the padding the router still stopped on the same SE pin
# (g_strip[0].u_north_strip/req0_length[1]) in its first attempt. It stops there too when r27's routed
# top is read and routed again with nothing changed, so the lost access point comes from reading the
# routing back (the pin's only access is under a clock leaf's M3 wire), not from the new cells. Each
# such pin's net loses its wires and the router runs again.
set eco_padding 1
set eco_route_attempts 8

# REROUTE FROM THE GUIDES
# Each attempt on r27 cost up to a whole first iteration (attempt 2 reached 60% of iteration 0 in
# about 110 minutes before it stopped on u_fill_router/u_read_skid/out_data[252]/SI), so the retries
# had no bound. The router reads the guides of every net and assigns tracks over the whole die even
# when one net changed. Here every net loses its wires before the router runs and keeps its global
# route guides (the incremental global route renews those of the touched nets), so the router routes
# the top from the guides as the detailed route stage does: no pin is read back behind another net's
# wire, and the round takes as long as that stage (r27: 10,494 s on 8 threads to iteration 20).
# Top-only for now: the stock command is wrapped here, since flow/slew_eco.tcl is also the slice's.
set route_end_iteration 20
if {![llength [info commands eco_detailed_route_stock]]} {
  rename detailed_route eco_detailed_route_stock
}
proc detailed_route {args} {
  set block [ord::get_db_block]
  set destroyed 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getGuides]]} { incr guided }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {$guided == 0} { error "route eco: no net has global route guides to route from" }
  puts "route eco: wires of $destroyed nets taken out; $guided nets have guides; the router routes from them"
  uplevel 1 [list eco_detailed_route_stock {*}$args]
}
