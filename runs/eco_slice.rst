Functional ECO of the slice
===========================

The port 0 reserve (the plan's functional ECO) is built on r26's routed and filled slice,
``build/flow/erc_slice/8_eco.odb``, by ``make eco-slice-route`` and ``make eco-final-slice`` on
8 threads. The stage (``flow/eco_functional.tcl``) synthesizes the patched RTL, finds the patch with
``flow/eco_patch.py``, applies it by odb, places the new cells with every other cell locked,
takes the wires off the nets whose pins changed, and routes the whole slice from its guides.

e1: first run
-------------

e1 ran the stage of commit ``16afdbe`` with the sign-off configuration of ``a62a503``.

- Patch: 123 cells added, 24 removed, 6 base cells kept with rewired inputs, 1 new register
  (``u_control/u_miss_table/port1_hold``) on the ungated leaf ``clknet_leaf_1_clk_ungated_clk_net``
  and in scan chain 1 after ``install_way_tag[19]``. The patched pins were proved against the
  patched netlist (210 of 210), and 412 of 412 named nets equal after the patch.
- Placement: 5,659 fillers taken out around the new cells, 275,799 cells locked, the largest move
  6.5 um.
- Routing: 227 nets rerouted. The router ended in one attempt, 2,636 s, with 0 violations (808
  after iteration 0, 7 after iteration 3); no pin lost its access point (DRT-1231).
- Count (``make eco-count-slice``): 147 cells added, removed, resized or moved against the limit of
  200. The fault target (201 cells moved by one site) reads 348 and fails as it should.
- Scan shift on the ECO netlist: PASS, chains of 2,122, 2,117, 2,130 and 2,112 flops.

Timing on extracted wires, from the stage and the final stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r26 (base)
     - e1
   * - Setup, SS
     - +27.2 ps
     - +27.2 ps
   * - Hold, FF
     - +2.1 ps (sign-off)
     - +5.0 ps
   * - S1 loop (tag read to miss table), SS
     - +362.8 ps
     - +330.0 ps

The allocate term costs the S1 loop 32.8 ps of its slack, and the loop keeps 270 ps above the
plan's 60 ps.

Sign-off (``signoff run signoff/erc_slice_eco.toml``) failed on two groups:

::

   FAIL  frozen       6 of 7 items passed, 371 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   8 of 13 items passed, 647 s
           fail slew/func/SS: 2 pins over; worst u_control/u_arbiter/_673_/B 0.3773 ns (at most 0.32),
                u_control/u_arbiter/eco_cell_30/B 0.3446 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: req0_spare

``equiv`` passed (6 of 6), as did lvs, crossings, slack, placement, grid, clocks and sdc.

- The patch had joined two new gates to ``reset_n`` at its root, the reset synchronizer's output,
  while the base reaches its far loads through two placement buffers. On the base's extracted wires
  ``_673_/B`` reads 167.7 ps.
- ``req0_spare`` is unread in the base, so the base got no port buffer for it.
- Sign-off does not count fill as a change, so the ``FILLER_*`` entry matched nothing.

The stage now buffers every patched input port beside its pin, and every patched net over a slew
limit on placement estimates gets a buffer beside its driver for its new loads. Fill is taken out
in a wider window around those buffers, since the strip along the pins is full (the first trial
of the port buffer failed to legalize in a 3 um window). The ``FILLER_*`` entry is gone from
``[frozen]``.

e2: port buffer and slew buffer
-------------------------------

e2 ran the stage of commit ``a6cf728`` in a build folder of its own holding copies of r26's slice,
and its sign-off with the configuration of ``422552d`` (the patched testbench with twelve runs, the
specification's most: the five reserve runs and seven base runs). The other five base runs pass in
``make eco-bench`` (17 of 17, and the model replay agrees on its 12 cases), and ``make eco-trace``
finds the ECO revision's traces identical to the base's with the bit clear.

::

   eco ports: eco_port_buffer6767 buffers input req0_spare
   eco slew: eco_slew_buffer6768 drives the 2 new loads of reset_n
   eco routing: 229 nets routed again
   eco routing: detailed route took 2081 s in 1 attempts, 0 violations left
   eco count: 149 cells added, removed, resized or moved, within the limit of 200

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r26 (base)
     - e1
     - e2
   * - Cells added, removed (limit 200 in all)
     -
     - 123, 24
     - 125, 24
   * - Slews over the limit at SS (final stage)
     - 0
     - 2
     - 0
   * - Setup, SS (extracted)
     - +27.2 ps
     - +27.2 ps
     - +27.2 ps
   * - Hold, FF (the ECO stage, extracted)
     -
     - +5.0 ps
     - +4.3 ps
   * - S1 loop, SS (extracted)
     - +362.8 ps
     - +330.0 ps
     - +332.4 ps
   * - Scan shift on the netlist
     - PASS
     - PASS
     - PASS (chains of 2,122, 2,117, 2,130, 2,112)

The allocate term costs the S1 loop 30.4 ps of its slack, and the loop keeps 272 ps above the
plan's 60 ps. ``runs/erc_slice_eco_e2.png`` shows the slice with its 125 new cells (``eco_cell_*``,
``eco_gate_1``, the two buffers and ``port1_hold``) in magenta: the patch sits in the control
block's west column, and the slew buffer beside the reset synchronizer at the south edge.

e2's sign-off (``signoff run signoff/erc_slice_eco.toml``, 7 threads, 5,725 s) passed 29 checks,
bench (12 runs), coverage, mutants, equiv, rtl, frozen, electrical, slack, lvs and drc among them,
and failed only on the record of its figures::

   error run: runs/signoff.csv has no row for erc_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL erc_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its frozen check counts against r26: 125 cells added, 24 removed, none resized or moved, 281 nets
rerouted. Sign-off's slack reads +27.2 ps of setup at SS and +4.3 ps of hold at FF, and its mutant
run catches 100% of the mutants and 90% in control logic. The figures
were then recorded by a run of the checks that make them (``--only bench,size,placement,routing,
power,slack,constrained,exceptions --record``), which passed those 8 checks and wrote 17 rows for
``erc_slice_eco`` to ``runs/signoff.csv`` (the command's own record file).

A full sign-off run on commit ``f048d36``, with those rows in place, then gave::

   SIGNOFF PASS erc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
