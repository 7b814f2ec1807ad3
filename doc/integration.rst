===========
Integration
===========

The accelerator carries four copies of ``erc_top``, one beside each HBM stack. Each copy is a 5:1
rectangle with its north long edge facing the lookup engine and its south long edge facing the memory
fabric. The ports and registers are specified in the interface specification. This document lists what the
chip must provide around the block. It holds for both delivered revisions, the base and the ECO
revision (port 0 reserve), except where Revisions below says otherwise.


Clocks
======

- ``clk`` (850 MHz, 1,176 ps) and ``ctrl_clk`` (425 MHz, 2,352 ps) come from the same source.
  ``ctrl_clk`` is ``clk`` divided by two, and its rising edges are aligned with every second rising edge
  of ``clk`` at the block's pins.
- The block is timed for a ``ctrl_clk`` edge up to 25 ps before or after its ``clk`` edge at the pins, at
  SS and at FF, in function and in shift. The specification's uncertainty (35 ps setup, 8 ps hold) is
  for each clock's own jitter, so the constraints add the 25 ps to every path between the two clocks
  (60 ps setup, 33 ps hold). A larger offset comes out of those paths' slack, and a write strobe lost
  that way drops a register write that ``BRESP`` still reports as done.
- No clock is asynchronous. Paths between the two clocks are timed as synchronous and have no
  synchronizers, so the two clocks must not drift apart or be stopped one without the other.
- Both clocks must run while either reset is asserted.
- In scan shift both clocks run at 10 ns.

Clock insertion
---------------

The port budgets count from the clock's arrival at the block's own port registers, not from its clock
pin (Port timing). The chip's tree must therefore reach the registers at the other end of each
interface at about the time that the block's tree reaches its port registers, or the difference comes
out of the budget. The block's insertion from its clock pin:

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 22 22

   * - Level
     - Corner
     - ``clk``
     - ``ctrl_clk``
     - Run
   * - ``erc_slice``
     - SS
     - 382.5 ps; 245.7 to 436.2 ps in the Liberty view
     - none
     - r26 sign-off; r26 views
   * - ``erc_slice``
     - FF
     - 234.8 ps; 150.5 to 303.6 ps in the Liberty view
     - none
     - r26 sign-off; r26 views
   * - ``erc_slice``, ECO
     - SS
     - 246.4 to 436.2 ps in the Liberty view
     - none
     - e2 views
   * - ``erc_slice``, ECO
     - FF
     - 150.7 to 303.6 ps in the Liberty view
     - none
     - e2 views
   * - ``erc_top``
     - SS
     - 1,158 ps
     - 1,178 ps
     - r32 sign-off
   * - ``erc_top``
     - FF
     - 752 ps
     - 771 ps
     - r32 sign-off

- The single figures are the clock arrival that sign-off reports for each clock. The ranges run from
  the Liberty view's ``min_clock_tree_path`` (rise) to its ``max_clock_tree_path`` (fall). The top's
  tree takes the midpoint of the view's two paths as the insertion behind a slice's clock pin.
- r32 is the last routed top, built on the rebuilt r26 slice with the current RTL. It ended
  ``SIGNOFF FAIL`` (``runs/r32.rst``), and no top has yet had its Liberty view written.
- In r32 ``ctrl_clk`` arrives 19 ps after ``clk`` at SS and at FF, within the 30 ps that the
  specification allows at the register bus (r27: 120 ps before it at SS).
- e2 is the slice's ECO stage on r26's routed database, run to its final views on the flow of
  ``a6cf728`` (``runs/eco_slice.rst``). It keeps the tree, and its Liberty view moves by at most 0.7 ps
  from r26's (and by 0.1 ps from e1's, the first ECO run). The top's ECO revision is not built.

Port timing
-----------

The block is constrained with these external delays, and the chip's side of each interface must fit in
them. Each applies to inputs and outputs alike.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Delay (ps)
     - Clock
   * - ``lk*``
     - 470
     - ``clk``
   * - ``rsp*``
     - 530
     - ``clk``
   * - ``m_axi_*``
     - 640
     - ``clk`` (the fabric lies beyond the neighbouring block)
   * - ``s_axil_*``
     - 940
     - ``ctrl_clk``

- Every delay counts from the mean clock arrival at the block's port registers. The flow SDC stands
  for that mean by the clock pin of one register, chosen on the extracted tree at the slow corner,
  and the written SDC names that pin with ``-reference_pin`` on every port delay. The same pin serves
  every corner. The port
  registers themselves are held within 5% of the period (58.8 ps) of the mean, and r26's slice had
  36.1 ps at SS in sign-off.
- The minimum delay is 0 ps on every port. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each
  output drives 10 fF.
- The 5% derates act on the whole insertion of a port path, because the reference is not a point of
  the chip's tree. How this limits the top's insertion is derived in the port budget notes (Top
  clock insertion).
- ``rst_n`` and ``ctrl_rst_n`` have no budget. The top bounds the wire from each pin to its
  synchronizer at 1,000 ps. The paths from each pin to the AXI valids that it gates get one period of
  its clock from pin to port (1,176 ps to ``m_axi_arvalid``, 2,352 ps to ``s_axil_bvalid`` and
  ``s_axil_rvalid``). The slices take their reset from a top register, and each slice bounds its
  own wire from ``rst_n`` to its synchronizer at 150 ps.
- In shift mode every data port gets 2,000 ps at both levels. In function mode the top's scan ports
  take 10 ps outside, and the slices' chain bits (3 to 34) have setup false from ``scan_in`` and to
  ``scan_out``: ``scan_en`` and ``test_mode`` are low there, so no register reads ``scan_in`` (``make
  scan-func-proof``), and ``scan_out`` carries function-mode state that the chip does not sample
  (``doc/interface.rst``, port table). Hold stays timed, and so do the top's own chain bits (0 to 2),
  whose chain 2 is on ``ctrl_clk``.
- Inside the top, the slice ports get the budgets derived in the port budget notes (Slice port
  budgets). In the ECO revision ``req0_spare`` gets 600 ps instead of the 200 ps of the other request
  inputs.


Resets
======

- ``rst_n`` resets the ``clk`` domain and is the AXI4 interface's ARESETn. The fabric's port must be
  reset by the same signal. A read left outstanding across a reset of only one end would return beats
  that the block takes as fills for its new misses.
- ``ctrl_rst_n`` resets the ``ctrl_clk`` domain and is the AXI4-Lite interface's ARESETn. The manager on
  that interface resets with it.
- Both are active low and may be asserted and released asynchronously, because the block synchronizes
  both edges. Each must be held low for at least 4 ``ctrl_clk`` cycles (8 ``clk`` cycles), with both
  clocks running. The ``clk`` domain's reset is stepped by ``ctrl_clk``, so ``rst_n`` takes effect only
  while ``ctrl_clk`` runs. The specification derives the length (Resets, Minimum length), and it is the
  same in both revisions.
- ``m_axi_arvalid`` is low from the fall of ``rst_n``, and ``s_axil_bvalid`` and ``s_axil_rvalid`` from
  the fall of ``ctrl_rst_n``, as the AXI reset rule asks. The other handshake outputs fall when their
  domain enters reset, a few edges later (interface specification, Resets).
- ``rst_n`` alone does not reset the AXI4-Lite port. The port closes its readies before the ``clk``
  domain resets and opens them after it has left reset. A write or read taken before they close
  completes before the reset, and the registers then take their reset values. A transfer offered while
  they are closed waits. A response that the port owes is still given. Software should program the
  tables again after such a reset.

The lookup engine and the pooling adders must reset with ``rst_n``, or drop their outstanding lookups
and any row begun, because none of them is answered or finished after it.


Programming
===========

After reset:

#. Wait until ``STATUS.initializing`` reads 0.
#. For each table in use, write ``DESC_BASE_LO`` and ``DESC_BASE_HI``, then ``DESC_CTRL`` with the
   format and ``enable`` = 1. The table is still disabled at that point, so the format and the enable
   take effect in the same write. The bases reset to 0 with ``rst_n``.
#. Write ``CTRL`` = 1 to open the lookup ports.

To change a table:

#. Write its ``DESC_CTRL`` with ``enable`` = 0.
#. Write ``CTRL`` = 3 (keep ``enable``, start a flush), and wait until ``STATUS.flush_busy`` reads 0.
#. Write the new base and format, and enable the table.

A write of ``CTRL`` sets ``enable`` too, so a flush written as ``CTRL`` = 2 also closes the ports. A
flush invalidates the rows of all tables, not only the one that changes. Lookups for the table between
steps 1 and 3 are answered with error beats, so the lookup engine should hold them back meanwhile.


Connections
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Connect to
   * - ``lk0_*``, ``lk1_*``
     - The lookup engine's two request ports.
   * - ``rsp0_*`` to ``rsp7_*``
     - The pooling adders.
   * - ``m_axi_*``
     - The fabric's AXI4 read port, which must reset with ``rst_n``. The block has no ``ARLOCK``,
       ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION`` or user signals. If the fabric needs them, the
       chip drives constants for ordinary data reads. ``m_axi_rlast`` is not used but should be
       connected.
   * - ``s_axil_*``
     - The control interconnect. There are no ``AWPROT`` and ``ARPROT`` ports.
   * - ``scan_en``, ``test_mode``
     - The chip's test controller. Both must be low in function.
   * - ``scan_in``, ``scan_out``
     - The chip's scan network, 35 chains. Unused inputs are tied low.

Response channels
-----------------

- Rows never interleave on a channel, and rows leave in no fixed order. The tag and port identify them.
- A consumer may hold a channel's ready low for any time. The other channels and the fills keep running.
- Lookups of one port are routed in order. Once the slice behind a held channel is full, the next
  lookup of a port for that slice holds that port for all slices. A consumer must therefore never wait
  for a row from another channel before it takes the beats of a channel that it holds, or the block can
  deadlock.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - north
     - ``lk0_*`` and ``lk1_*`` at the centre. ``rsp0_*`` to ``rsp7_*`` above their slices, slice 0 at the
       west end.
   * - south
     - ``m_axi_*`` at the centre.
   * - west
     - ``s_axil_*``, ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out``.
   * - east
     - None.

Signals use layers up to M7. M8 and M9 carry the block's power grid.

Scan chains
===========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Index
     - Clock
     - Chain
   * - 0, 1
     - ``clk``
     - The top's own registers, about 3,670 flops each.
   * - 2
     - ``ctrl_clk``
     - The AXI4-Lite subordinate and its reset synchronizer, about 100 flops.
   * - 3 + 4s + k
     - ``clk``
     - Chain k of slice s (k = 0 to 3), 2,112 to 2,130 flops (r26).

The flops are ``SDFH`` cells, which have only an inverted output, so a chain of odd length returns
its pattern inverted. In shift, ``scan_en`` and ``test_mode`` are high and both resets are held
inactive. The chain lengths of a build are listed in ``reports/scan_chains.txt`` of each level's
build folder. In the ECO revision one chain of each slice and one ``clk`` chain of the top each hold
one more flop (``port1_hold`` and ``port0_reserve``), which the ECO stage reports in
``reports/scan_chains_eco.txt``. In e2 the slice's chain 0 has 2,122 flops against
r26's 2,121, and the other three are unchanged. No top ECO chain exists yet.


Power
=====

Each level has one supply pair, ``VDD`` and ``VSS``, and no other supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 24 16

   * - Level
     - Supply pins
     - IR limit per rail
     - Static IR drop
     - Run
   * - ``erc_slice``
     - M5 straps over the full height, 0.216 um wide on a 4.32 um pitch, 30 per net
     - 1%
     - VDD 0.198%, VSS 0.174%
     - r26 sign-off
   * - ``erc_top``
     - M9 mesh over the die, 1.6 um wide on a 10.8 um pitch, over an M8 mesh
     - 2%
     - VDD 0.94%, VSS 1.10%
     - r27 sign-off

- A slice's drop adds to the top's at its M5 pins, so the two limits share the specification's 3% per
  rail. The top joins each slice's straps from its M8 mesh with stacked vias.
- Sign-off takes each SRAM at 1.5 mW and feeds the top from source points on M9: one 16 um pad per
  rail on a 50 um grid, the rails half a pitch apart (``signoff/erc_top.power.toml``, written by
  ``make bumps-top``). The chip's own drop up to those points is not part of the 3%.
- The ECO revision keeps the power grid. Its IR drop has not been measured.


Revisions
=========

Both revisions are delivered, and a chip takes one of them. The base is built from ``rtl/`` as
frozen. The ECO revision is ``rtl/`` with ``eco/rtl.patch``, built on the base's routed database with
macros, pins, clock tree and power grid kept. The cell names are the same in both (``erc_slice``,
``erc_top``), so the two cannot share one library.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Base
     - ECO revision
   * - ``CTRL`` bit 2
     - Reserved, reads 0, ignored on writes
     - ``port0_reserve``, read and write, reset to 0 by ``rst_n`` only
   * - Port 1 under load
     - No hold
     - With the bit set, a slice with six or more busy miss-merge entries takes no lookup from port 1
   * - Slice ``req0_spare``
     - Tied low at the top and not read, so it has no timing arc in the slice's Liberty view
     - Driven by ``CTRL.port0_reserve`` in all eight slices, 600 ps input budget, through a port
       buffer that the ECO stage adds (e1, without it, presented 16.6 fF)
   * - Cells
     - As routed
     - At most 200 added or moved per slice and 100 at the top
   * - Scan chains
     - As above
     - One more flop in one chain of each slice and in one ``clk`` chain of the top
   * - Pins, macros, clock tree, power grid
     - As routed
     - Unchanged
   * - Sign-off
     - Slice signed off (r26). Top not signed off (r27, ``SIGNOFF FAIL``)
     - Slice e2 signed off (``SIGNOFF PASS`` on ``f048d36``). Top not built

The control bit is specified in the interface specification (ECO revision: port 0 reserve). For the
chip's software:

- Every ``CTRL`` write loads the bit from ``WDATA`` bit 2, so a write that starts a flush or changes
  ``enable`` must carry the bit's value.
- Software that writes ones to the reserved bits of ``CTRL`` sets the reserve in the ECO revision.
- The hold gives port 1 no fairness. While port 0 keeps six or more entries of a slice busy, port 1
  lookups for that slice, and through the router all later port 1 lookups, can wait without bound.

Hand-off views
==============

``make views`` writes the views of both levels in both revisions into ``build/views/REVISION/LEVEL``,
with ``base`` or ``eco`` for the revision. ``make views-slice``, ``views-slice-eco``, ``views-top`` and
``views-top-eco`` write one folder each, and each builds its level's layout first if it is out of
date. The views are generated and not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout with the kit's cell layouts. The SRAM is an empty cell with its LEF pins, because the
       kit has no SRAM layout. The top's GDS contains the slices' layout.
   * - ``LEVEL.lef``
     - Abstract, with pins and obstructions by layer.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing model of the extracted layout at SS and FF in functional mode, each written in a session
       of its own with one corner loaded and without a driving cell on the clocks.
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - Netlist, without and with supply connections.
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed layout, one extraction under both names (see below).
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, with every value resolved.
   * - ``manifest.json``
     - Size, sha256 and source of every file, the commit and tree state of the checkout that wrote
       them, and the sha256 of the final database (``8_eco.odb``).

The top's netlist and SPEF stop at the slice instances. The slice folder of the same revision holds
the slices' own.

Manifest
--------

``flow/view_manifest.py`` writes the manifest and checks it. Writing fails when a file is missing or
empty, or when a copy differs from its source. The check fails when a file is missing, differs from
its size or checksum, or is in the folder or the manifest without being a view. The commit is ``git
rev-parse HEAD``, marked ``dirty`` when the checkout had uncommitted changes. The flow's stages follow
the content of their inputs, so in a clean tree the layout behind the views was built from that
commit's scripts. The database and GDS checksums can be compared with the inputs that a sign-off run
lists in its report.

SDC
---

``flow/view_sdc.tcl`` reads the flow SDC of each mode on the final database, with the extracted
parasitics at the slow corner, and writes it with ``write_sdc``. A second session reads the written SDC
alone, and the views fail unless it gives the flow SDC's worst setup and hold slack through every port
and at every register data pin, and the design's worst and total slack. The ECO slice's func SDC is
the base's with ``flow/sdc/erc_slice_eco.func.sdc`` read after it. The written SDC keeps the clocks, their uncertainty (35 ps
setup, 8 ps hold) and propagation, the case analysis of the mode, the derates (5% on all cells and
nets, 10% on the SRAM), each port bit's minimum and maximum delay with its reference pin, the driving
cells and loads, and the reset bounds and exceptions. It leaves out:

- units: times are in ps and loads in fF, as in the kit's Liberty files;
- the flow SDC's comments, and with them the written reason for each exception;
- clock latency as a number, because the clocks are propagated, so a tool must time the block with
  its SPEF or take the insertion from the Liberty view;
- any slew, capacitance or fanout limit, which come from the Liberty files.

Parasitics
----------

The kit's extraction rules hold a single corner, so each level has one extraction. It is delivered
as both ``LEVEL_slow.spef`` and ``LEVEL_fast.spef``, and the manifest says that the two are the same
file. It is not scaled per corner. Sign-off reads it the same way, with equal wire capacitance at SS,
TT and FF (66.07 pF for r26's slice).

Liberty views
-------------

- The views are written in functional mode, with ``scan_en`` and ``test_mode`` low. Shift timing at
  the chip needs the netlist, the SPEF and ``LEVEL.shift.sdc``.
- ``VDD`` and ``VSS`` appear as input pins without a ``pg_pin`` group.
- The SRAM has a typical view only, taken with 10% derate either way, so every arc through an SRAM
  is an estimate.

State
-----

``make views-slice`` ran on commit ``0c72d5b`` (clean tree) on a copy of r26's final files, the
layout that sign-off passed, in 8 minutes 43 seconds on one core:

- It wrote 10 files. The GDS and database checksums (``50e87272...`` and ``a7f98be6...``) equal the
  inputs listed in r26's sign-off report, and the two SPEF names have one checksum.
- Both written SDCs gave the flow SDC's slacks at 710 ports and 26,268 register data pins, and the
  same design figures (func at SS: setup +27.2 ps, hold +12.4 ps, as in r26's sign-off).
- ``make views-manifest-fault`` failed as it must: writing and checking refused the copy without its
  LEF (``erc_slice.lef is missing``), and checking refused a fast Liberty view of the same size with
  0.78 V as its nominal voltage (``erc_slice_fast.lib does not match its checksum``).
- ``make views-sdc-fault`` failed as it must: the func SDC without the case analysis on ``scan_en``
  differed at that port (``scan_en INF INF (flow SDC: scan_en 0.000000 0.000000)``). It differed
  nowhere else, so the check sees a missing case analysis on a port without an input delay only at
  the port itself.

``make views-slice-eco`` ran on commit ``1dbb74d`` (clean tree) on a copy of e1's
final files, in 7 minutes 11 seconds on one core. It wrote 10 files, and both written SDCs gave the
flow SDC's slacks at 710 ports and 26,271 register data pins (func at SS: setup +27.2 ps, hold +14.2
ps). The LEF has the base's checksum (``23eeabdd...``), so the abstract is unchanged, and
``req0_spare`` has a single input delay of 600 ps in the written func SDC.

Not run:

- ``make views-top``: no top has been routed since the flow changed (r30c stopped at global route), so
  the top's Liberty and SDC sessions have never run and their run time is not known.
- ``make views-top-eco`` stops on purpose with ``erc_top, ECO revision: not built; the top's ECO stage
  has no make target yet``.
- No chip tool has read the views. The written SDC has been read back by OpenROAD only, and at the
  slow corner only.
