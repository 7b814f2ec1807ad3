Slice port budgets
==================

The slice is hardened on its own, so its SDC needs an input and output delay on every port before
the top exists. We derive them from the top's budgets and from the top floorplan, in which each
slice port meets either a strip register directly above or below the slice, a top port reached
through buffers only, or the top's control logic. The delays count from the mean clock arrival at
the slice registers, at the slow corner, and the clock period is 1176 ps with 35 ps of setup
uncertainty.

Each budget is the time spent outside the slice on the path, so the slice keeps the period minus
the budget minus the uncertainty for its own logic. The outside time is built from these figures,
read from the slow-corner timing of the placed slice (make place-slice, LVT cells, 5% derate):

- strip register clock to output: 65 ps (DFFHQNx1)
- strip register setup: 20 ps
- port buffer and up to 25 um of wire in a 12 um strip: 45 ps per buffer stage
- clock skew between a top register and the slice registers, left to the clock tree: 60 ps

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Other end in the top
     - Outside time (ps)
     - Budget
     - Slice has
   * - req0_*, req1_* (in)
     - north strip register
     - 65 + 45 + 60 = 170
     - 200 ps
     - 941 ps
   * - req0_credit, req1_credit (out)
     - north strip register
     - 45 + 20 + 60 = 125
     - 200 ps
     - 941 ps
   * - miss_credit, fill_valid, fill_data, fill_error (in)
     - south strip register
     - 65 + 45 + 60 = 170
     - 200 ps
     - 941 ps
   * - miss_valid, miss_addr, miss_beats, fill_credit (out)
     - south strip register
     - 45 + 20 + 60 = 125
     - 200 ps
     - 941 ps
   * - rsp_valid, rsp_data, rsp_keep, rsp_tag, rsp_port, rsp_last, rsp_err (out)
     - top rsp{s} port, 530 ps outside
     - 530 + 2 x 45, less the slice's own output buffer (20)
     - 600 ps
     - 541 ps
   * - rsp_ready (in)
     - top rsp{s}_ready port, 530 ps outside
     - 530 + 2 x 45, less the slice's own input buffer (20)
     - 600 ps
     - 541 ps
   * - idle, sweeping, stat_hit, stat_miss (out)
     - top control, up to 600 um away
     - repeated wire of about 600 um
     - 600 ps
     - 541 ps
   * - flush_start (in)
     - top control
     - as above
     - 600 ps
     - 541 ps
   * - scan_in, scan_out
     - next chain end
     - as a strip register
     - 200 ps
     - 941 ps
   * - rst_n (in)
     - top reset port
     - asynchronous, bounded instead
     - 150 ps
     - pin to first synchronizer stage

The strip budgets are rounded up from the sums above, which leaves the top about 30 ps for a
longer wire or a second buffer. The response channel takes the top's own 530 ps budget plus its two
buffer stages, less the buffer that the slice itself places at each port. Status and flush signals
cross the top to the control logic, so they get the response channel's budget although their
registers sit at the slice pins.

All minimum delays are 0 ps. The strip registers' shortest clock to output is longer than the hold
uncertainty, so this is pessimistic for the slice and safe for the top.

Reset
-----

rst_n is asynchronous, so it has no budget and no hold check. Instead the raw reset must reach the
first stage of every reset synchronizer within one clock period, which keeps the slices and the top
leaving reset within a cycle of each other beyond the synchronizers' own uncertainty. We split the
period between the levels: the top bounds its wire from the rst_n port to every slice pin at
1000 ps, with the clock latency ignored, and the slice bounds its own wire from the pin to the
synchronizer at 150 ps. The slice's wire is a port buffer and a short route (33 ps in the placed
slice), and the top's crosses the whole die, so the top gets nearly all of the period.

Shift mode
----------

In shift mode the clock is 10 ns and every data port gets 2000 ps, a fifth of the period, at both
levels.

Checking the budgets
--------------------

The top is timed with a Liberty model of the placed slice, so every path across the boundary is
checked there against the real strip and port logic. A budget that the top cannot meet shows up as
a violation at the top, not in the slice.
