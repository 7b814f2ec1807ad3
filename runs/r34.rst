r34: the top's ECO round with every net routed globally again
=============================================================

r34 is the top's ECO stage of commit ``3e4d697`` on r32's routed top (the top's flow of ``d372c06``,
``runs/r32.rst``), run by ``make final-top THREADS=8`` in a build of its own (r32's top database
and stamps copied, the slice's build shared), on cores 0 to 7. Only the ECO and final stages ran.

Why the round's route had not converged
---------------------------------------

r33's round routed the changed nets globally in an incremental global route, around the guides of
all other nets, and then routed the whole top in detail from those guides: 42,613 violations after
iteration 0 and 1,100 after iteration 10. A scratch session took the placement of the trial of the
same repairs (``runs/r33.rst``), took every wire out, routed every net globally with the global route
stage's settings (``global_route -congestion_iterations 10 -allow_congestion``, the same layer
adjustments) and then in detail: 605 overflows in the global route (r32's stage: 475), 30,770
violations after iteration 0 (r32: 29,217), and 15,638 at 60% of iteration 1 (r32: 14,626). It was
stopped there, since it followed r32's own route. The incremental global route of the trial's 2,620
changed nets alone had needed 36 extra iterations to remove its overflow.

So the round's detailed route wrapper (``flow/erc_top/eco.tcl``) now routes every net globally
again before the router runs. The halfway slew buffers also got a place off the slices
(``eco_free_point``): the point of the straight line or of either L-route from driver to loads that
lies nearest the midpoint and 2 um clear of every slice.

The round
---------

The repairs were r33's, decision for decision: 35 clock pin buffers, 329 slew drivers resized, 320
halfway slew buffers, 366 setup swaps and 369 hold cells, 1,419 cells changed (at most 7.2 um moved
in legalization), 2,679 nets touched. The global route of every net ended with 663 overflows. The
detailed route ended clean:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 30,761
     - 4,259
     - 3,245
     - 207
     - 33
     - 24
     - 24
     - 0

with 1,061,503 um of wire and 560,535 vias (r32: 1,024,050 um, 546,637). The stage took 6,454 s
and the final stage 364 s.

What the round read on its extracted wires
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Worst setup
     - Worst hold
     - Pins over a slew limit
   * - slow
     - -750.6 ps (r32: -121.9 ps)
     - -24.2 ps
     - 405
   * - typical
     - -429.3 ps
     - -41.3 ps
     - 192
   * - fast
     - -220.7 ps
     - -51.0 ps
     - 202

Clock pins over 60 ps at typical fell from 35 to 4 (worst 64.8 ps at ``u_reset_sync/stage2_n``).
The worst slews are the outputs of hold cells: ``eco_hold_cell21659`` reads 1,754 ps at SS. That
cell went before ``u_slice5/req1_addr[41]``, at the place of its load's cell, and the load's cell is
the slice, whose origin lies at its lower left corner, about 60 um in x and 205 um in y from that
pin on the slice's north edge. 130 of the 369 hold cells went before slice pins, so each stood at
one of the eight slice corners in the south strip and drove a wire across a slice's height, which
is also why the trial of r33 crowded the south strip between x 500 and 600 um (slice 4's corner).
144 of the 405 pins over the limit at SS are such hold cells' pins. The halfway slew buffers took
their drivers' and loads' places the same way.

``erc_top_eco_r34_centre.png`` shows r34's ECO database from x 400 to 750 um, the new hold cells and
slew buffers in magenta, with clusters at the slices' lower left corners.

The fix (commit ``0b331b5``): new hold cells and slew buffers go by the pin's own place, the centre
of its shapes (``eco_pin_point``), taken to the edge of the slice's outline where it lies over one.

Sign-off
--------

r34 was signed off with the configuration of its own commit (``3e4d697``, in a scratch checkout whose
``build`` was r34's build folder), as a check of the round's routing, LVS and DRC; its timing was
known to miss from the stage's own reading above. ``signoff run signoff/erc_top.toml -j 7`` on cores 8
to 14 (about 70 minutes): ``SIGNOFF FAIL``, 23 checks passed, LVS, grid, IR drop, placement, gate
simulation and the rest among them.

- drc: rule M4.W.3 alone, 9,922 markers, as r32's (the ``tool:`` row); no other rule failed, so the
  round's reroute added no DRC error that the run judges.
- slack: setup -762.5 ps at SS on ``rsp6_ready`` into ``u_slice6/rsp_ready`` (177 endpoints), through
  one of the hold cells placed at a slice's origin; hold -47.0 ps at FF (423 endpoints), -24.2 ps at
  SS; ``scan_out[31]`` -36.4 ps (this commit's SDC still times the scan ports' setup).
- electrical: 405 slews at SS, and 53 pins over their capacitance limit, the worst
  ``eco_hold_cell21659/Y`` at 72.0 fF against 23.0 fF, all on hold cells' long wires.
- clocks: 4 clock pins over 60 ps at TT, the worst 64.8 ps (r32: 33 pins, 185.3 ps).
- levels and record failed for the scratch build: its build folder held no sign-off run of the slice
  (levels, and the slice's power, which the top's figure takes from it: 8.6 mW against 262.3 mW
  recorded), and setup and wire length (1,061,503 um) differ from r32's recorded figures.

The run shows the round's routing clean for LVS and for every DRC rule but the ``tool:`` row; the
misses are the hold cells' places, which ``0b331b5`` mends (``runs/r35.rst``).
