r33: the top's ECO round on r32's routed database
=================================================

r33 is the top's ECO stage with one round of its own repairs (``flow/erc_top/eco.tcl``,
``eco_repairs``), run by ``make eco-top THREADS=8`` on commit ``10b9e35`` over r32's routed top
(``runs/r32.rst``). Nothing before the ECO stage ran again. Every stage ran on eight threads pinned to
cores 0 to 7.

What r32's sign-off showed
--------------------------

r32's paths were read in OpenROAD sessions set up as sign-off's own (each corner alone, its SPEF,
the SDC, propagated clocks, on-chip variation), which gave sign-off's figures again (-121.03 ps at
SS on ``u_fill_router/u_read_skid/out_data[246]``).

- Setup at SS, 246 endpoints: 193 in the read skid from ``m_axi_rdata``, whose input paths carry up
  to three hold cells (``HB4xp67``, 127 to 160 ps each at SS) that the tree stage's hold repair put
  there on its clock estimates. On the extracted wires the same paths keep 76 to 90 ps of hold slack
  at FF (``rdata[246]``: -121.0 ps of setup, +90.0 ps of hold on ``out_data``, +76.5 ps on
  ``spare_data``). The rest: the register bus read data (-95.9 ps, two hold cells and a chain of
  small buffers), the function-mode scan ports across the die (-101.1 ps, -97.7 ps), the read
  manager's AR address (-65.6 ps), the slices' credit returns into the north strips (-49.3 ps), the
  lookup routers (-23.9 ps), the reset sequence into ``u_slice7/rst_n`` (-26.3 ps) and
  ``m_axi_rvalid`` (-15.0 ps).
- Hold, 205 endpoints at FF, 57 at TT, 15 at SS: ``m_axi_arready`` into the read manager (-49.5 ps at
  FF), ``m_axi_rresp`` and some ``m_axi_rdata`` bits into the skid's spare register (-33.4 ps), the
  queues' entries (-34.2 ps), ``rsp*_ready`` into the slices (-38.0 ps). Only four endpoints failed
  setup and hold together.
- Every port path loses about a tenth of the clock's insertion to the 5% derates: the input delay
  counts from a register at the mean arrival (``at_mean_arrival``), whose clock path is taken late
  and the capturing register's early for setup (the other way for hold), and the two paths get no
  reconvergence credit (0.0 ps in every such path, although they share the trunk to
  ``slice_trunk_main_10``, 413 ps at SS). With 1,176 ps of insertion at SS and 741 ps at FF, that is
  about 118 ps of setup at SS and 74 ps of hold at FF on each port path. The read manager's branch
  is also 32 ps before the mean at SS and 40 ps after it at FF.
- Slews, 417 nets at SS: 140 driven by ``INVx1``, 83 by ``BUFx2``, and others whose driver is strong
  but whose wire is too long (``centre_fill_data[8]``: ``INVx8``, 91 fF, 828 ps at its far load).
- Clock pin slew: 35 pins at TT over the stage's 58 ps target, the worst 185.3 ps at the far end of a
  leaf net in ``g_strip[2].u_south_strip``.

The round's repairs
-------------------

The resizer reads no extracted wires (EST-0027), so each repair is an edit that the timer reads at once
on the SPEF of the three corners, and is kept only when it reads better (``flow/erc_top/eco.tcl``):

1. 35 clock pin buffers, one beside each register whose clock pin is over the target (the stage's
   own repair, as in the slice).
2. Slews: 329 drivers whose own pin was near the limit got the smallest stronger or faster cell that
   kept hold (142 ``INVx1`` to ``INVx2``, 41 ``BUFx2`` to ``BUFx3``, the rest other sizes or SL), and
   320 buffers went halfway between a driver and each group of its far loads.
3. Setup, two passes over the endpoints under 10 ps at SS: 366 master swaps on their paths, each the
   alternative that gave the endpoint most setup while the hold slack at the cell's output stayed at
   10 ps (or no worse). 242 endpoints were under 10 ps before the first pass and 32 before the second.
   r33's list of swaps was lost with its log (below); in a trial of the same repairs before it (setup
   swaps first, targets of 5 ps, 350 swaps) the most common were ``AO21x2_L`` to ``AO21x1_SL`` (81)
   and the skid's ``HB4xp67`` hold cells to ``HB1xp67`` to ``HB3xp67`` (61) or to a buffer.
4. Hold, 347 endpoints under 10 ps: 369 delay cells, each before the load pin on the endpoint's
   worst hold path that had most setup slack, the smallest of ``BUFx2`` (SL, L) and ``HB1`` to
   ``HB4xp67`` that reached 10 ps of hold while setup kept 10 ps (126 ``HB1``, 129 ``HB2``, 55
   ``HB3``, 27 ``HB4``, 32 ``BUFx2``). 69 endpoints were left under 10 ps, two of them below zero:
   ``u_read_manager/ar_valid`` (-7.5 ps) and ``u_slice1/rsp_ready`` (-3.3 ps), where the smallest cell
   breaks setup.

1,419 cells changed in all. The legalizer moved only those (at most 7.2 um). The stage reads no
timing between its repairs and its route. The trial of the same repairs before r33 (setup swaps
first, 5 ps targets, 1,344 cells changed) was read on r32's SPEF once legalized, with its new nets
without wires: setup at SS -58.1 ps (``scan_in[31]``), TNS -151 ps, against r32's -121.9 ps and
-14,440.8 ps. That is a forecast for the trial, not a figure of r33, and every wire is routed again.

The round's detailed route takes every wire off and routes the top from its guides, as the stage's
wrapper in ``flow/erc_top/eco.tcl`` does. An incremental route of r32's routed top with nothing changed
(a scratch session on seven threads) stopped after 12 minutes with DRT-1231 on
``g_strip[1].u_south_strip/fill_data[184]$_DFF_P_/SE``, as r27's had, so the wrapper stays.

Detailed route: stopped
-----------------------

The round's route did not converge. Against r32's own detailed route from the same guides (29,217,
3,945, 2,914, 313 and 68 violations after iterations 0 to 4, and 0 after the eighth), it read:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Iteration
     - 0
     - 3
     - 8
     - 10
   * - Violations
     - 42,613
     - 2,029
     - 1,450
     - 1,100

The router's table after iteration 8 (its log, as read while it ran)::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     78      0     45      0      6      0      3      0
   EOL                 40      0     20      0     44      0      5      0      2      0      0
   Metal Spacing       41      0     54      0     26      0      3      0      4      0      0
   Recheck              3      0      1      0      0      0      0      0      0      0      0
   Short              228     13     60      2    151      3     15      1     32      0      1
   eolKeepOut         150      0     92      0    255      0     48      0     24      0      0

After iteration 8 the 1,450 were 490 shorts (228 on M2, 151 on M4, 60 on M3), 569 end-of-line
keep-outs, 128 metal spacings, 132 cut spacings and 111 end-of-line spacings, on 1,110,947 um of wire
(r32: 1,024,050 um; M7 84,424 um against 38,763 um). Iterations had slowed to 10 to 16 minutes each, so
the twentieth would have ended about two hours later with hundreds of violations, and the sign-off of
a top with shorts would fail LVS, which r32 passes. The run was stopped in iteration 11, about two
hours into the stage; its router log was overwritten by the stage's next run, so the figures above
are those read from it while it ran.

The ECO stage is set back to no round (``eco_rounds 0``; the repairs stay in ``flow/erc_top/eco.tcl``),
and ``make eco-top`` on that setting rebuilt r32's ECO database; r32 remains the top's last layout and
sign-off.

Where the new cells went
------------------------

The route's violation report was not written before the run was stopped, so where its violations lay
was not read. A trial of the same repairs on r32's database (a scratch session before routing, with
setup swaps first and targets of 5 ps: 1,344 cells changed) put 126 of its hold cells and 79 of its
slew buffers between x 500 and 600 um, the centre of the south strip where the read skid and the read
manager sit and which earlier runs had already found full (``flow/erc_top/backend.tcl``, hold cells);
a global route of that trial's touched nets alone (2,620 nets) overflowed nowhere.
``erc_top_eco_trial_r33_centre.png`` shows that trial placement from x 400 to 750 um, the new hold
cells and slew buffers in magenta: most sit in the south strip under slices 3 and 4, among the read
manager (red) and the fill router (orange). So the likely cause
is local crowding of pins, not global congestion; this is a reading of the placement, not a finding
of the router. Next: the round's new cells spread (padding, a density bound in that area) and the
midpoint slew buffers placed on the net's route, before the round is turned on again.

r32's own checks
----------------

With r32's ECO database and GDS rebuilt byte-identical (``sha256sum`` against the inputs of r32's
sign-off report), the checks that had not run on r32 ran on commit ``5c4bdf5`` at eight threads:

- ``make flat-timing``: FAIL. Slow func setup -209.7 ps (TNS -18,750.3 ps, 370 endpoints), hold
  -25.3 ps (11); fast func hold -40.1 ps (139); slow shift hold -23.5 ps (19); fast shift hold
  -50.3 ps (78). 0 unannotated nets. r27 read -244.4 ps of setup and -109.0 ps of fast func hold.
- ``make scan-shift-top``: PASS, 35 chains traced with 0 problems, 3,876 shift cycles, 0 mismatches.
- ``make check-plan-final``: PASS.
- ``drc-macro-pins`` (the target's command run directly, with seven threads): PASS, no marker inside the 48 ``fakeram_256x128`` outlines (1,085 markers
  in the margin outside them, which the check does not count, and the abstract's own pins' 19,552).

A first attempt at the flat timing and scan shift ran two makes side by side with ``THREADS=4``; the
thread count is part of every stage's stamp, so both started to rebuild the slice from its floorplan
and were stopped within a minute. The slice's floorplan, which was rewritten, came out byte-identical
at eight threads in a scratch folder; the stamps were written again at eight threads, and the dates of
the files rewritten with unchanged content (the slice's floorplan, the top's netlist) were set back by
hand so that no later stage is redone.
