====
Runs
====

Every figure here is at the slow corner (SS, 0.63 V, 100 C) with 35 ps setup uncertainty and 5%
derates, as the flow reports it after the named stage. Clocks are ideal up to detailed placement and
propagated from the clock tree on. Hold figures before the clock tree are not meaningful and are not
listed; after it, hold is read with the slow and fast corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 16 10 10 10 22

   * - Run
     - Level
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Overflow, DRC
     - Area
   * - r01
     - erc_slice
     - 8
     - synthesis
     - not timed
     - not timed
     - none yet
     - 46,515 cells (first RTL of the slice control)
   * - r02
     - erc_slice
     - 6, 8, 10
     - synthesis
     - not timed
     - not timed
     - none yet
     - 38,683 / 43,393 / 47,423 cells
   * - r03
     - erc_top
     - 8
     - detailed placement
     - -24.9
     - not recorded
     - none yet
     - 23,371 cells, die 1,169.4 x 235.7 um
   * - r04
     - erc_slice
     - 6
     - detailed placement
     - +64.2
     - 0
     - none yet
     - 38,701 cells, 130.0 x 205.2 um, 52% at the start
   * - r05
     - erc_top
     - 6
     - detailed placement
     - +7.6
     - 0
     - none yet
     - 23,386 cells, die 1,145.2 x 229.2 um
   * - r06
     - erc_slice
     - 6
     - detailed placement, scan stitched
     - +50.0
     - 0
     - none yet
     - 14,711 um2 with SRAMs, 56% of the core
   * - r07
     - erc_slice
     - 6
     - clock tree, repaired
     - +30.3 (hold +7.1)
     - 0
     - none yet
     - 47,807 cells, 7,693 hold buffers
   * - r08
     - erc_slice
     - 6
     - global route, repaired; detailed route stopped
     - +5.1
     - 0
     - 908 overflowed gcell edges; 3,479 DRC after 4 iterations
     - 1,605 more hold buffers
   * - r10
     - erc_top
     - 6
     - detailed placement, scan stitched
     - -23.5
     - -41.0
     - none yet
     - chains 3,670, 3,670 and 101 flops
   * - r09
     - erc_top
     - 6
     - clock tree on stand-in slice views
     - -265.9
     - -78,554
     - none yet
     - 338 delay buffers, clk mean about 1.3 ns
   * - r11
     - erc_slice
     - 6
     - clock tree, global route, 7 detailed-route iterations, stopped
     - +4.8 at global route
     - 0
     - 603 overflow; 468 DRC after 7 iterations
     - 41,301 cells, 37 + 367 hold buffers
   * - r12
     - erc_slice
     - 6
     - global route, stopped in hold repair
     - +4.5 at global route
     - 0
     - 55 overflow; hold -143.6 ps before repair
     - 2,339 hold buffers at the tree
   * - r14
     - erc_slice
     - 6
     - global route with clock nets on M4 and M5, repaired; detailed route started
     - +2.9 at global route
     - 0
     - 1,445 overflow after hold repair
     - 1,292 hold buffers at global route
   * - r15
     - erc_slice
     - 6
     - clock tree without the builder's balancing (scratch trial)
     - +22.1 after the tree; -22.5 at a later trial global route (an earlier trial's -1,220.2 was
       not seen again)
     - -241.7 at that global route
     - none yet
     - 426 delay buffers; SRAM leads 113 to 147 ps; hold -51.1 ps on 164 endpoints at global route
   * - r13
     - erc_top
     - 6
     - clock tree trials on stand-in slice views
     - not timed
     - not timed
     - none yet
     - registers' mean about 1.0 ns with the trunk
   * - r16
     - erc_slice
     - 6
     - detailed route to 0 violations (64 iterations), stopped at filler placement, no database
     - +2.9 at global route
     - 0
     - overflow 40, 51 after repair; 0 DRC
     - 351 hold buffers at global route (1,292 in r14)
   * - r17
     - erc_slice
     - 6
     - routed (20 iterations), filled, views, GDS, full sign-off
     - +1.4 on extracted wires (final stage)
     - 0
     - overflow 51; 2 DRC left by the router
     - 41,792 cells, 57% utilization
   * - r18
     - erc_slice
     - 6
     - r17 again with the scan restitching fixed: routed, filled, views, GDS, full sign-off
     - +20.3 on extracted wires
     - 0
     - overflow 54 after repair; 0 DRC left by the router
     - 41,814 cells, 57.5% placed
   * - r19
     - erc_top
     - 6
     - clock tree on r17's slice views
     - -190.8 after the tree, -62.9 after repair
     - -504.4
     - none yet
     - 38,304 cells; registers and slices at 1,135.5 ps within 22.0 ps
   * - r20
     - erc_top
     - 6
     - clock tree on r18's slice views; first global route, then cut by the session's end
     - -198.2 after the tree, -56.1 after repair; -503.5 at global route
     - -659.0; -25,187.4 at global route
     - overflow 32,169
     - registers and slices at 1,166.1 ps within 23.4 ps; ctrl_clk 1,082.6 against 1,080.7 ps
   * - r21
     - erc_top
     - 6
     - placement at density 0.35, tree, first global route; stopped
     - -91.2 after the tree; -234.1 at global route
     - -1,094.5; -54,163.1 at global route
     - overflow 3,252
     - registers and slices at 1,159.1 ps within 17.6 ps
   * - r22
     - erc_top
     - 6
     - r21's placement, tree with delay cells for hold, routing, fill, views, GDS; part of a sign-off run
     - -93.5 after the tree; -258.4 at global route; -207.7 on extracted wires
     - -1,094.6; -7,138.2 at global route; -8,908.8 on extracted wires
     - overflow 357; 1 router violation left
     - 35,968 cells routed (taps and fillers not counted), 1,684 hold cells after the tree
   * - r22 sign-off
     - erc_top
     - 6
     - full ``signoff run`` on r22's layout: FAIL (ir, drc), open (routing, slack, clocks, electrical, levels)
     - -207.7 (SS), hold -50.0 (FF)
     - -8,912 at SS
     - 1 routing violation; DRC markers in the grid's stacks and at slice 3's M4 pins
     - power 262.3 mW; IR drop 2.72% (VDD), 2.61% (VSS)
   * - r23
     - erc_slice
     - 6
     - synthesis to views with the clock held and the slew and hold ECO in rounds
     - +31.9 after the tree; +23.3 after the ECO
     - 0
     - 0 router violations before and after the ECO
     - 1,404 clock cells held; 1 clock pin buffer and 45 hold buffers in the ECO; sign-off FAIL only on IR (VSS 1.42%)
   * - r24
     - erc_top
     - 6
     - r22's placement, tree and global route with the clock held (scratch, r18's slice views)
     - -90.6 after the tree; -208.8 at global route, -166.2 after its repair
     - -1,132.1; -28,940.0 after the repair at global route
     - not routed
     - 0 of 56 trunk buffers swapped (r22: 20); 27 port registers outside 58.8 ps (r22: 351)
   * - r25
     - erc_top
     - 6
     - synthesis to the tree on r23's views, held clock, new grid; stopped at global route
     - -198.3 before the tree's repair, -113.7 after
     - -1,478.4 after the tree
     - not routed
     - 1,437 clock cells held; regions and slices at 1,191.3 ps within 23.9 ps; global route -261.4,
       -78.2 after its repair, then 1,367 hold endpoints (worst -158.9 ps at FF); stopped there
   * - r26
     - erc_slice
     - 6
     - grid to views with the SRAM grid's halo one row narrower in y
     - +31.9 after the tree; +27.2 after the ECO
     - 0
     - 0 router violations before and after the ECO
     - 37 hold buffers in the ECO; hold +2.1 (FF); clock pins within 56.8 ps at TT; IR drop 0.20% (VDD), 0.17% (VSS)
   * - r26 sign-off
     - erc_slice
     - 6
     - full ``signoff run`` on r26's layout: SIGNOFF PASS
     - +27.2 (SS), hold +12.4 (SS)
     - 0
     - 0 DRC markers, LVS by pin tracing
     - power 31.34 mW; IR drop 0.20% (VDD), 0.17% (VSS)
   * - r27s
     - erc_top
     - 6
     - r25's placement, the split tree and global route on r23's views (scratch)
     - -134.9 before the tree's repair, -51.7 after; -207.0 at global route, -136.1 after its repairs
     - -488.0 after the tree
     - not routed
     - every clk port register within 58.8 ps (r25: 268 of 846 outside); 1,052 hold endpoints at global route, -72.3 ps left
   * - r27
     - erc_top
     - 6
     - floorplan to GDS on r26's views with the split tree; routed at -222.7 ps to reach views and sign-off; no ECO round
     - -190.7 before the tree's repair, -60.5 after; -219.9 at global route, -57.0 after its setup repair, -222.7 after the hold repair; -220.4 on extracted routed wires; -224.2 in the final stage
     - -714.7 after the tree; -58,263.2 in the final stage
     - 13 router violations after 10,494 s
     - regions and slices at 1,198.1 ps within 26.4 ps; every port register within its window; 1,064 hold endpoints at global route; hold -109.0 at FF and 1,786 slew misses before the ECO
   * - r27 sign-off
     - erc_top
     - 6
     - full ``signoff run`` on r27's layout in ``make signoff``: SIGNOFF FAIL (21 checks pass; ir, lvs, levels, record fail; routing, drc, slack, clocks, electrical open)
     - -224.2 (SS), hold -109.0 (FF)
     - -58,190 (SS, 599 endpoints)
     - 13 router violations (4 shorts, 3 of them in LVS); DRC: 10,909 M4.W.3 markers inside the slices' SRAM outlines
     - power 259.67 mW; IR drop 0.94% (VDD), 1.10% (VSS), both within 2%; ir and levels failed only on stale pending rows
   * - r28s
     - erc_top
     - 6
     - r27's tree balanced again on the global router's wires, to global route (scratch)
     - -294.2 at global route before repair (r27: -219.9)
     - -27,321.0 at global route (r27: -6,342.5)
     - not routed
     - regions and slices 27.1 ps apart (r27: 106.8 ps); ``ctrl_clk`` matched to ``clk``; register bus and reset paths fail without ``ctrl_clk``'s lead; not taken into the flow
   * - r29
     - erc_top
     - 6
     - the register bus over two cycles (top SDC), floorplan to global route on r26's views; not routed
     - -134.9 before the tree's repair, -57.5 after; -289.5 at global route, -176.0 after its repairs
     - -702.3 after the tree; -12,604.0 after the global route's repairs (r27: -25,851.5)
     - overflow 79, 390 after the repairs (r27: 71, 693)
     - 6 hold buffers at the tree (r27: 112), 350 at global route (r27: 476); hold -78.3 ps left at global route; ``u_control`` hold -10.2 ps at FF
   * - r29b
     - erc_top
     - 6
     - r28s's balance on the global router's wires, on r29's tree (scratch)
     - -296.7 at global route before repair (r29: -289.5)
     - -11,102.0 before repair (r29: -13,326.3)
     - not routed
     - regions and slices 29.6 ps apart after 80 delay buffers; the scratch repair stopped on EST-0104; not pursued
   * - r30
     - erc_top
     - 6
     - the top's units in placement regions (read manager, fill, control with routers, bus, reset), floorplan to the tree stage; stopped there
     - +3.7 after placement; -332.5 at the tree stage (r29: -134.9), -245.3 when stopped
     - -42,205.6 at the tree stage (r29: -8,209.0)
     - not routed
     - two earlier attempts stopped in detailed placement (DPL-0036 on 1,700 and 1,184 cells); the control box put the routers at its east end and the counters far from their status registers
   * - r30c
     - erc_top
     - 6
     - r30 without the control box, floorplan to global route; not routed
     - +5.9 after placement (r29: +6.0); -179.2 at the tree stage, +2.4 after its repair (r29: -57.5); -146.5 at global route before repair (r29: -289.5), -232.7 after it
     - -4,118.3 at the tree stage; -2,072.8 at global route before repair (r29: -13,326.3), -45,657.2 after it
     - overflow 654 before the repairs (r29: 79), 1,046 after them
     - ``ctrl_clk`` 3.1 ps from ``clk`` at SS at the tree stage; 1,171 hold endpoints at global route (worst -142.9 ps at FF, the read skid's inputs), -75.8 ps after a repair that placed 2 buffers (RSZ-0064) in 7,229 s for the whole stage; ``clk`` mean 1,082.8 ps at the tree stage, 1,261.3 ps at global route (SS)
   * - eco27
     - erc_top
     - 6
     - one ECO round on a copy of r27's routed top (scratch), six threads
     - not reached
     - not reached
     - 6,332 router violations at 60% of the second attempt's first iteration
     - DRT-1231 with nothing changed; three attempts, stopped; ``eco_top_r27.rst``
   * - r31
     - erc_top
     - 6
     - r30c's placement with clock nets on M6 and M7, tree stage and global route; stopped in the global route's hold repair
     - -175.4 at the tree stage, +0.1 after its repair; -182.3 at global route before repair
     - -10,248.4 at global route before repair
     - overflow 714 before the repairs
     - ``clk`` mean 1,021.4 ps at the tree stage (SS); 873 hold endpoints at global route (worst -135.1 ps at FF); ``r31.rst``
   * - e1
     - erc_slice
     - 6
     - functional ECO on r26's routed slice, to GDS and views; sign-off stopped after its failures
     - +27.2 on extracted wires; S1 loop +330.0 (r26: +362.8)
     - 0
     - 0 router violations in one attempt (2,636 s)
     - 147 cells changed (limit 200); sign-off failed frozen (an except entry matching nothing), electrical (2 slews, no port buffer on ``req0_spare``) and bench (the frozen bench on the patched RTL); ``eco_slice.rst``
   * - e2
     - erc_slice
     - 6
     - e1 with a port buffer on ``req0_spare`` and a slew buffer on ``reset_n``, to GDS and views
     - +27.2 on extracted wires; S1 loop +332.4; hold +4.3 at FF in sign-off
     - 0
     - 0 router violations in one attempt (2,081 s)
     - 149 cells changed (limit 200); ``SIGNOFF PASS`` (30 checks) on ``f048d36`` after its figures were recorded; ``eco_slice.rst``
   * - eco27g
     - erc_top
     - 6
     - one ECO round on a copy of r27's routed top, every wire taken out and routed from the guides
     - -894.0 after the round
     - not read
     - 3 router violations after iteration 20 (7,791 s); no DRT-1231
     - 603 changed cells, 1,144 nets; killed once for memory and started again; after the round -894.0 ps at SS (a hold cell on a shared net), -90.4 ps hold at FF, 1,591 slews, 6 clock pins over 60 ps; ``eco_top_r27.rst``
   * - r32 (slice)
     - erc_slice
     - 6
     - r26's inputs rebuilt from the committed flow, to GDS and views; e2's ECO stage on it
     - +27.2 on extracted wires, as r26
     - 0
     - 0 router violations (2,033 s)
     - r26's figures to the last recorded digit; ``SIGNOFF PASS`` (29 checks) on ``7c7d9ad``; ECO count 149; ``r32.rst``
   * - r32
     - erc_top
     - 6
     - the stepped reset, the 25 ps clock offset, the ECO stage without a round; to GDS
     - -121.9 on extracted wires (global route -238.3 after its repairs); hold -51.4 at TT, -49.0 at FF
     - -14,440.8 at global route
     - overflow 475; 0 router violations (4,634 s)
     - 25,741 cells synthesized; 2,679 slew and clock pin misses left to sign-off; ``r32.rst``
   * - r33
     - erc_top
     - 6
     - one ECO round of the top's own repairs on r32's routed database; stopped in its detailed route
     - not read; a trial of the same repairs read -58.1 on r32's wires before routing
     - not read (the trial: -151)
     - 1,100 router violations after iteration 10, not converging; stopped
     - 1,419 cells changed (35 clock pin buffers, 329 slew drivers, 320 slew buffers, 366 setup swaps, 369 hold cells); ``r33.rst``
   * - r34
     - erc_top
     - 6
     - r33's ECO round on r32's routed database, every net routed globally again before the detailed route; to GDS and a full sign-off
     - -750.6 on extracted wires after the round (sign-off -762.5); hold -51.0 at FF
     - not read
     - overflow 663; 0 router violations after iteration 7 (of 0 to 7)
     - 1,419 cells changed; hold cells for slice pins at the slices' origins; sign-off: LVS passes, DRC M4.W.3 alone; ``r34.rst``
   * - r35
     - erc_top
     - 6
     - the top from its floorplan with the scan ports' setup false in function mode; ECO round with new cells placed by their pins
     - -126.4 on extracted wires before the ECO round (global route -158.1 after its repairs); hold -47.3 at TT
     - -16,969.8 at global route
     - overflow 604; 1 router violation after iteration 20
     - ECO round: 1,623 cells changed, 0 router violations after iteration 8, then -93.1 at SS, hold -35.3 at FF, 275 slews at SS, 18 clock pins over 60 ps; final stage to GDS; sign-off not run; ``r35.rst``

r01 and r03 ran on RTL that no commit holds (the slice control and top while they were being
written). r02 ran on commit ``23c1b21``; r04 and r05 on commit ``67e11e4``. r06 and r07 ran on the
flow of commit ``64d69d7``, r08 on ``3c87550``, and r09 on ``3c87550`` in a scratch build with slice
views written from the r07 database. r10 ran on the flow of ``64d69d7`` with the top's SDC of
``3c87550``, in the same scratch build, with slice views written from the r06 database. Their RTL is the frozen RTL of commit ``1b6e82f``. The pictures are made by
``flow/picture.py`` (``make pictures`` writes those of the current build to ``build/pictures``) and
copied here under the run's name.

Records: ``r01_r02_first_synthesis.rst`` (cell counts and the choice of ``LANES``),
``r03_top_first_placement.rst``, ``r04_r05_placement.rst``, ``r06_r09_back_end.rst``,
``r11_r13_back_end.rst`` (r14 and r15 are recorded there too). r11 ran on the flow of commit ``680a7a9``, r12
on ``7e52bad``, r14 on ``0fb3d40``, and r13 on ``b31952c`` to ``4fd10a6`` in the scratch build of r09 and r10.
r15 ran on the flow of commit ``1a12599`` (which adds its record), in a scratch build, with the
settings that its record names added to the slice's ``backend.tcl`` there. r16 to r19 are recorded
in ``r16_r19_back_end.rst``: r16 ran on the flow of commit ``01f3fc6``; r17 routed r16's tree on the flow
of ``a799499`` and took the listing and fill stage, views and GDS from ``62055c5``; r18 ran on
``0bc118a``, r19 on ``0bc118a`` with r17's slice views, and r20 on ``75ddb9a`` with r18's.
r20 to r22 are recorded in ``r20_r22_top.rst``; r21 ran on the flow of commit ``1faf9ea`` without
the hold cells, and r22 on ``1faf9ea``, both with r18's slice views. r22's sign-off run, r23, r24 and
r25 are recorded in ``r22_r25.rst``: the sign-off run used the configuration of ``3d821ef``, r23 the
flow of ``3a87909`` (its ECO stage in its final form), r24 the tree and global route stages of
``3d821ef`` in a scratch build, and r25 the flow of ``65e50ed``. r25's global route, r26, r27s and r27
are recorded in ``r25_r27.rst``: r26 ran on the flow of ``d267fc8`` (its ECO stage on ``11f6003``),
r27s on the tree stage of ``d267fc8`` and its global route stage in a scratch folder, and r27 on
``6e1383e`` (its detailed route on the flow of ``dec88b7``, its ECO and final stage on ``43cb3e6``); r27's full sign-off run is ``make signoff`` on commit ``81da803``. r28s ran a
scratch copy of ``6e1383e``'s global route stage with the balance described in its record on r27's
``5_cts.odb``; the copy is not in the flow. r29 ran the flow of ``8568d6c`` to global route in a build of its own, and r29b the same scratch stage on r29's ``5_cts.odb``; both are recorded in ``r29.rst``. r30 and r30c ran the flow of branch ``r30`` (commits ``12b4574`` to ``359fbed``, recorded in ``r30.rst``) in a build of their own; eco27 and eco27g are recorded in ``eco_top_r27.rst``, eco27g on the ECO stage of ``a62a503`` in a scratch folder. r31 ran the tree and global route stages of ``a62a503`` on r30c's placement (``r31.rst``). r33 ran the top's ECO stage of ``10b9e35`` on r32's routed database (``r33.rst``). r34 ran the top's ECO stage of ``3e4d697`` on r32's routed database in a build of its own, and its sign-off on that commit (``r34.rst``). r35 ran the top's flow of ``17a98dc`` to detailed route and its ECO stage of ``0b331b5`` (``r35.rst``). r32 ran the slice's flow of ``79b0c0a`` and its ECO stage of ``a6cf728`` (unchanged since), and the top's flow of ``d372c06`` (``r32.rst``). e1 ran the slice's ECO stage of ``16afdbe`` and its sign-off configuration of ``a62a503``, e2 the stage of ``a6cf728`` with the sign-off of ``422552d`` and ``f048d36`` (``eco_slice.rst``). Pictures:
``erc_slice_placed.png`` and ``erc_top_placed.png`` (r04 and r05), ``erc_slice_routed_r26.png`` (r26), ``erc_top_global_route_r27.png`` (r27 at global route), ``erc_top_routed_r27.png`` (r27's final), ``erc_top_global_route_r29.png`` (r29 at global route), ``erc_top_placed_r30_centre.png`` and ``erc_top_placed_r30c_centre.png`` (r30 and r30c placed, the top's units in colour), ``erc_slice_cts.png`` (r07), ``erc_top_placed_scan.png`` (r10), ``erc_top_global_route_r32.png`` (r32 at global route), ``erc_top_routed_r32.png`` (r32's final), ``erc_top_eco_trial_r33_centre.png`` (a trial placement of r33's repairs, x 400 to 750 um), ``erc_top_eco_r34_centre.png`` (r34's ECO database, x 400 to 750 um), ``erc_top_routed_r35.png`` (r35's ECO database), ``erc_slice_placed_r12.png`` (r12,
the strip north of the arrays at its density limit).
