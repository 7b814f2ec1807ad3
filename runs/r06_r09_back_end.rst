================================================
r06 to r09: scan, clock trees and first routing
================================================

These runs take the slice from synthesis with scan flops to detailed routing, and try the top's
clock tree on stand-in slice views. Figures are at the slow corner with 5% derates and 35 ps of
setup uncertainty; hold is read with both the slow and the fast corner loaded, as the flow repairs it.

r06: slice placement with scan flops
====================================

Every flop is now replaced by its ``SDFH`` twin at the floorplan, after the outline has been taken
from the synthesized area, and the chains are stitched after global placement. The flow script
(``flow/scan.tcl``) reports:

::

   scan: chain  0  clock clk   2120 flops  from u_control/u_miss_table/miss_addr[42] ...
   scan: chain  3  clock clk   2120 flops  from u_datapath/u_row_queue/values[412] ...
   placed timing: worst setup slack 50.0 ps, total negative slack 0.0 ps

The scan flops cost 14 ps against r04 (+64.2 ps), and area rose from 13,792 to 14,711 um2 with
the SRAMs (56% of the core after placement; the outline still follows 52% of the synthesized area).

r07: slice clock tree
=====================

The tree builder would have put the six SRAMs on a macro tree balanced apart from the registers.
Their clock pins are now held off the tree, and after it is built each SRAM gets a ``BUFx4`` fed from
the ungated tree net nearest to it that arrives early enough. A first try tapped the nearest net of
any kind, which put four SRAMs behind clock gates and 50 ps late, so gated nets are now excluded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Registers' mean clock arrival
     - 305.4 ps
   * - SRAM clock lead (target 60 ps)
     - 53.7 to 75.0 ps
   * - Setup slack after repair
     - +30.3 ps
   * - Hold slack after repair
     - +7.1 ps (7,693 hold buffers)
   * - S1 loop setup slack
     - +400.5 ps
   * - Cells, SLVT share
     - 47,807 cells, 0.1% SLVT

The reported setup skew of 239 ps runs from a leaf register to a clock gate's own clock pin, which
sits at the top of its branch. Most hold buffers sit on scan paths between neighbours on different
branches, which are repaired with ``scan_en`` released. The first attempt showed 10,302 hold
violations of up to 360 ps at the ``SE`` pins, because ``scan_en`` was given an input delay from the
clock source instead of from the registers' mean arrival. The reset input had the opposite problem:
with a reference pin its 150 ps bound also counted the tree's latency (-261 ps), so it now starts at
the clock source.

r08: slice routing
==================

With 0.5, 0.4, 0.3 and 0.2 of M2 to M5 held back, the global router stayed in its overflow passes for
over 20 minutes and kept dropping the spacing rule of the clock nets one at a time. A trial on the
same database with 0.3, 0.25, 0.2 and 0.15 and no clock wire rule finished in 37 s:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        426037   116750     27.40%      4 / 0 / 623
   M3        593715   309895     52.20%      1 / 3 / 71
   M4        483287   116156     24.03%      3 / 0 / 162
   M5        473862   110455     23.31%      0 / 3 / 46

Of the 731 overflowed gcells, 515 have no capacity at all. They cluster beside the SRAM pin edges
(the tag array's west edge and the north data banks' east edges), where pins sit in gcells that the
straps and halos block. The flow now uses the lighter adjustments, routes clock nets on default rules
and leaves this overflow to the detailed router. Setup read -6.9 ps at global route and +5.1 ps after
repair, which added 1,605 hold buffers. Detailed routing counted 19,886 violations after its first
pass, then 7,165, 6,357 and 3,479 after three more iterations of about 15 minutes each, and was
stopped there unfinished. It has not been judged whether the rest converges.

r10: top placement with scan flops
==================================

The top was placed with scan flops and its three chains in a scratch build, on slice views written
from the r06 database (no clock tree inside). The first try missed by 271.6 ps from ``scan_in[34]``
to slice 7, because the scan ports had half a period in function mode and slice 7's chains cross the
die. They now get 100 ps, and the placed top reads -23.5 ps (TNS -41.0 ps), within the 59 ps that
is 5% of the period. The worst path runs from slice 7 to ``scan_out[34]``, a path that carries
nothing in function mode. The run is listed as r10 in ``runs.rst``; it ran before r09. Picture:
``erc_top_placed_scan.png``.

r09: top clock tree on stand-in slice views
===========================================

The top was run in a scratch build with slice views written from the slice's r07 database, to try
the scripts before the routed slice existed. The tree builder balanced the top's registers against
the slices' insertion delay from their Liberty view and added 338 delay buffers. The registers'
mean arrival came to about 1.3 ns, and ``ctrl_clk`` could not follow it with 16 root buffers. With
64 allowed, the tree finished at -265.9 ps of setup slack and -78.6 ns of TNS:

::

   Endpoint: u_control/g_counter[1].u_miss_gate/u_icg
     1532.48   clock network delay (propagated)      launch register
     1106.75   clock network delay (propagated)      clock gate
     -265.88   slack (VIOLATED)

The delay buffers were placed below the top's clock gates, so a gate's clock pin arrives about
430 ps before the registers that drive its enable. The top's tree needs the balancing delay above
its clock gates, or the slices' clock pins taken off the tree and fed from a trunk of their own as
the SRAMs are in the slice.

A second trial built the tree with ``-no_insertion_delay`` and meant to delay the registers' branch
at its root until it met the slices' registers. With that option the builder puts the slices, the
clock gates and the registers on one tree of 1,637 sinks, so there is no registers' branch to delay,
and 64 root buffers moved the slices as much as the registers. The script was withdrawn. The top's
clock tree is open.
