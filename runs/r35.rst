r35: the top again, with the scan ports' setup false in function mode
=====================================================================

r35 is the top's flow of commit ``17a98dc`` from its floorplan to its detailed route, whose function
mode SDC makes setup false from the slices' ``scan_in`` bits and to their ``scan_out`` bits
(``flow/sdc/erc_top.func.sdc``; ``make scan-func-proof`` behind the first), and its ECO stage of
commit ``0b331b5`` (the round of ``runs/r34.rst`` with new cells placed by their pins). The SDC is
among every top stage's inputs, so the top ran again from its floorplan; the slice is r26's, and
synthesis was unchanged. Every stage ran with ``THREADS=8``, the stages to detailed route pinned to
cores 8 to 14, the ECO and final stages to cores 0 to 7.

Before the change, ``signoff run --only timing`` on r32 with the new SDC (a scratch checkout) passed
sdc, constrained and exceptions, and ``scan_in[31]`` (-101.1 ps) and ``scan_out[24]`` (-97.7 ps) left
the slack lists. A first form, with setup false from every ``scan_in`` bit, failed constrained: the
top's chain 2 starts on ``ctrl_clk`` registers (``u_axil/bus_write_address[8]``), so its input path
from a port timed on ``clk`` crosses between the clocks and needs a bound. The top's own chain bits
(0 to 2) therefore stay timed.

Stages to detailed route
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS)
     - r32
     - r35
   * - Global placement; legalized; after the setup repair
     - -88.1 ps, -101.5 ps, +3.1 ps
     - -123.8 ps, -134.9 ps, +8.2 ps
   * - Tree stage, before and after its repair
     - -192.6 ps, -0.5 ps
     - -199.2 ps, -7.2 ps
   * - Global route before and after its repairs (worst)
     - -224.8 ps (before repair_design), -238.3 ps
     - -238.4 ps (before repair_design), -158.1 ps
   * - Global route after its repairs (TNS)
     - -14,440.8 ps
     - -16,969.8 ps
   * - Overflow after the repairs
     - 475
     - 604
   * - Detailed route
     - 0 violations after iteration 8
     - 1 violation after iteration 20
   * - Stage times (tree, global route, detailed route)
     - 465 s, 3,347 s, 4,634 s
     - 386 s, 3,507 s, 4,198 s

At global route, r32's worst path was ``scan_in[31]``; r35's worst after the repairs is 158.1 ps
short. The one violation left by the detailed route does not reach the ECO stage's result, since
its round routes every net again.

ECO stage
---------

``make final-top THREADS=8`` on ``0b331b5`` started the ECO stage on r35's routed top. Its first
reading on the extracted wires, before any repair:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Worst setup
     - Worst hold
     - Pins over 95% of a slew limit
   * - slow
     - -126.4 ps (r32: -121.9 ps)
     - -9.1 ps
     - 1,293
   * - typical
     - -46.3 ps
     - -47.3 ps
     - 681
   * - fast
     - +88.3 ps
     - -38.7 ps
     - 852

44 clock pins read over 58 ps at typical, the worst 218.0 ps
(``g_strip[2].u_south_strip/fill_credit_out[1]``, as in r32). The round changed 1,623 cells: 44 clock
pin buffers, 304 slew drivers resized, 372 halfway slew buffers, 494 setup swaps and 409 hold cells,
119 of them before slice pins, now placed by the pin (the legalizer moved none more than 9.3 um).
Three hold endpoints were left where the smallest cell broke setup, all on slices' ``rsp_ready``
(0.2, 6.2 and 9.4 ps of hold, above zero). The global route of every net ended with 782 overflows.
The detailed route ended clean after its ninth iteration:

.. list-table::
   :header-rows: 1
   :widths: 19 9 9 9 9 9 9 9 9 9

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 29,554
     - 4,473
     - 3,160
     - 258
     - 65
     - 32
     - 31
     - 17
     - 0

The stage's reading of the round on its extracted wires (its log, ``logs/slew_eco.log``)::

   route eco round 2: clock pin slew at typical 162.134 ps at g_strip[7].u_south_strip/miss_addr_out[18]$_DFF_P_/CLK, 18 of 7445 pins over 60.0 ps
   route eco round 2: slew at slow 611.3 ps (limit 320) at u_axil/_269_/Y, 275 pins over 100% of their limit
   route eco round 2: worst setup slack at slow -93.1 ps, hold -34.4 ps
   route eco round 2: worst setup slack at typical 19.0 ps, hold -33.5 ps
   route eco round 2: worst setup slack at fast 161.9 ps, hold -35.3 ps
   route eco round 2: 545 slew misses, worst hold -35.3 ps, 0 router violations


.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Worst setup
     - Worst hold
     - Pins over a slew limit
   * - slow
     - -93.1 ps (before: -126.4 ps)
     - -34.4 ps
     - 275
   * - typical
     - +19.0 ps
     - -33.5 ps
     - 118
   * - fast
     - +161.9 ps
     - -35.3 ps
     - 134

18 clock pins read over 60 ps at typical, the worst 162.1 ps at
``g_strip[7].u_south_strip/miss_addr_out[18]`` (before the round: 44 over 58 ps, worst 218.0 ps). The
worst slew at SS is 611.3 ps at ``u_axil/_269_/Y``. The round closes neither setup, hold, slews nor
clock pin slew; the 545 misses left are in ``reports/eco_left.txt``. The ECO stage took 6,656 s
and the final stage 385 s (GDS written); r35's sign-off has not run. Commit ``89f0466`` then mended a comment in ``flow/erc_top/eco.tcl``, which is among the ECO
stage's inputs; the stage's stamp in the build was written again for that content and its date set
back by hand, so that make does not redo a stage whose commands did not change. The next steps: the
full sign-off, then the paths left read from it.
