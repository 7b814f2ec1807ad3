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

rst_n is asynchronous, so it has no budget and no hold check. Instead each raw reset pin must reach
its synchronizer's first stage within one clock period. The top bounds the wires from ``rst_n`` and
``ctrl_rst_n`` to their synchronizers at 1,000 ps, with the clock latency ignored. The slices' ``rst_n``
comes from the reset sequence's ``ctrl_clk`` register in the bus box, an ordinary path of one ``clk``
cycle to slice 7's pin about 900 um away (about 810 ps of repeated wire at SS, against 1,116 ps after
the 60 ps of uncertainty between the clocks). The slice bounds its own wire from the pin to its
synchronizer at 150 ps, a port buffer and a short route (33 ps in the placed slice), which the top's
path must leave it.

Each pin also gates its AXI valids straight. The path from the pin to the port gets one period of its
clock, since the receiver resets with the same pin and does not need the fall within its own budget.
``rst_n`` reaches ``m_axi_arvalid`` at the centre of the south edge across half the die, about 700 ps
of wire and gates at SS.

Shift mode
----------

In shift mode the clock is 10 ns and every data port gets 2000 ps, a fifth of the period, at both
levels.

Checking the budgets
--------------------

The top is timed with a Liberty model of the placed slice, so every path across the boundary is
checked there against the real strip and port logic. A budget that the top cannot meet shows up as
a violation at the top, not in the slice.

Top clock insertion
===================

The top's port budgets count from the mean clock arrival at its port registers, and every port path
pays the 5% derates on the whole insertion, late on the reference and early on the register for
setup, and the other way round for hold. No common path takes them back, because the reference is
not a point of the tree. Let L be the insertion at SS, about 0.66 L at FF (r27: 1,220 ps and about
800 ps on extracted wires), and let a register sit Δ later than the mean, within the window of
±58.8 ps that sign-off allows.

Hold at an input port, FF
-------------------------

The minimum input delay is 0, so the data must be delayed by

    h = 0.1 x 0.66 L + 8 (uncertainty) + t_hold + 0.66 Δ - p_fast

where p_fast is the path's own delay at FF (input buffer and wire, about 15 ps) and t_hold is about
-5 ps for ``SDFHx1``. At L = 1,220 ps and Δ = +25 ps this gives about 105 ps, which matches r27's
worst input (``m_axi_rdata[112]``, 105.6 ps needed on extracted wires).

Setup of the same path, SS
--------------------------

The hold delay costs r times as much at SS, where r is the ratio of a delay cell's SS to FF delay
(2.85 for ``HB4xp67``, 2.0 for ``BUFx4``, read on r27). The AXI4 inputs (640 ps outside) must meet

    1176 - 35 - 640 - 0.1 L - t_setup + Δ  >=  p_slow + r x h

With t_setup about 20 ps and p_slow about 50 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Largest L with HB cells (r = 2.85)
     - Largest L with BUF cells (r = 2.0)
   * - register at the mean (Δ = 0)
     - 1,615 ps
     - 1,960 ps
   * - latest register in the window (Δ = +58.8 ps)
     - 1,435 ps
     - 1,880 ps

The lookup ports (470 ps outside) and the response channels (530 ps) have 170 and 110 ps more. So
r27's 1,220 ps of insertion fits the port budgets, with about 62 ps to spare on the worst AXI4 input,
but only if the hold delay is placed for the clock arrival that the layout ends with. Every
picosecond by which the repair's clock estimate runs late at FF adds a picosecond of hold delay, which
costs r picoseconds of setup at SS: the 62 ps allow an estimate that is at most 22 ps late with HB
cells. r27's global-route estimates were 30 to 85 ps late in the south strip east of the centre, and
its worst input lost 445 ps of setup at SS to hold delay (-224.2 ps in sign-off). Hold on port
inputs is therefore repaired either on the routed and extracted top or on clock estimates within
10 ps of extraction at those registers.

Paths between regions and clocks
--------------------------------

- Between two clock regions the paths pay the derates on the part of the tree below their last
  common buffer, plus the region balance's 30 ps. For the two regions at the centre, which part at
  the die centre, that is about 0.1 x (L - 350 ps) at SS, 87 ps at L = 1,220 ps. A hop between
  registers of 700 um (about 700 ps of repeated wire at SS) still meets the period with over 200 ps
  to spare, but logic after the hop does not, so the long hops are kept between registers.
- ``clk`` and ``ctrl_clk`` enter on separate pins, so the register bus pays the derates on the whole
  insertion: about 0.1 x 800 = 80 ps at FF, plus the 30 ps allowed between the two trees and the 25 ps
  allowed between the two pins, is the hold delay that every register bus path needs at FF. The bus
  has over 500 ps of setup slack at SS.

Target
------

We keep the insertion at or below 1,220 ps at SS (r27) and bring the hold repair onto clock
estimates within 10 ps of extraction at the port registers. Each 100 ps taken off L gives the AXI4
inputs about 29 ps more slack at SS (0.1 from the derates and 0.19 from the hold delay, with HB
cells). The next step for the tree is therefore the trunk's estimate, not its length: on r27 the
trunk's stages were estimated on M5 at 30 to 85 ps later than extracted in the south strip, and the
trunk's target is that every stage's estimate lies within 10 ps of its extracted delay.
