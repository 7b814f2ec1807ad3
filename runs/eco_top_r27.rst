The top's ECO round on r27's routed database
============================================

r27's ECO stage (``flow/slew_eco.tcl`` with ``flow/erc_top/eco.tcl``) took no round in the full run,
because two earlier one-round runs spent 36 and 40 minutes in the detailed router without ending its
first iteration and stopped on pins of untouched flops without access points (DRT-1231). This
record takes the round apart on copies of r27's ``7_routed.odb``, in scratch folders outside the
flow. Nothing in the flow was changed by it except the top's ECO settings.

The router loses the pins without any change
---------------------------------------------

A probe read r27's routed top, ran the incremental global route with no change at all, and started
the detailed router on eight threads. It stopped in its first iteration, 3 to 4 minutes in, on the
same pin as r27's ECO runs::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin g_strip\[0\].u_north_strip/req0_length\[1\]$_DFF_P_/SE does not have access point

So the lost access point comes from the router reading its own routing back, not from the ECO's new
cells or their placement, and the site of padding that the stage gives new cells cannot help. The
pin is the ``SE`` pin of an ``SDFHx1``, which has an M2 bar. In r27's routing its net (the scan enable,
55 pins) reaches it with a planar M2 wire end, and its one preferred access point (a V1 at the bar's
west end) lies under a clock leaf's M3 wire at x 67.824 to 67.842 um. Two scans of the routed database
did not single out the pins that fail: 4,785 pins are reached by planar wires alone (3,061 ``SI``,
848 ``SE``), and 15,144 pins have every preferred access point under another net's M2 wire, while
both failing pins are in the first group and neither is in the second.

Also seen: the router's track assignment took every one of the top's nets (201,097 vertical wires,
the same as r27's full route), and its first iteration works every box of the die however little
changed.

One round, with retries
-----------------------

The round ran on six threads, sharing the machine with the top's placement runs. It found r27's
1,786 slew misses and -109.0 ps of hold at FF, added 360 hold buffers and changed 603 cells in all,
and routed 1,144 nets again:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Attempt
     - Pin access
     - First iteration
   * - 1
     - 9 min
     - stopped at its start on ``g_strip[0].u_north_strip/req0_length[1]/SE``; that net loses its wires
   * - 2
     - 13 min
     - 778 violations at 10%, 6,332 at 60% after about 110 minutes, then stopped on
       ``u_fill_router/u_read_skid/out_data[252]/SI`` (r27's second pin); that net loses its wires
   * - 3
     - 11 min
     - stopped by hand when it began, since another pass of that length did not fit the session

The stage's retries work, but each costs up to a whole first iteration, and r27's routed top needed
at least three. The round is therefore not bounded yet, and the top's ECO stays open: the next
step is to find the failing pins before the router does (the router's own pin access, run alone on
the routed database, is the check to try), and to give the round far fewer changed cells than
r27's 603 in one corner, which r30's regions are meant to do.

eco27g: the round routed from the guides
----------------------------------------

Since the router reads every net's guides and works the whole die in its first iteration anyway, the
round now takes the wires off every net before the router runs and keeps the guides, which the
incremental global route renews for the touched nets (``flow/erc_top/eco.tcl``, a wrapper around
``detailed_route`` that stays top-only until the slice's flow is run again). No pin is then read
back behind another net's wire, and the round costs one detailed route of the whole top, up to
iteration 20 as in the detailed route stage. eco27g ran it on a copy of r27's routed top on eight
threads:

::

   route eco: 603 cells changed, 1144 nets routed again
   route eco: wires of 37264 nets taken out; 38408 nets have guides; the router routes from them

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Iteration
     - r27's detailed route
     - eco27g
     - eco27g's time
   * - 0
     - 26,341
     - 29,013
     - 41.7 min (r27: 40.1)
   * - 1
     - 3,855
     - 3,886
     - 53.1 min (r27: 47.5)
   * - 2
     - 2,796
     - 2,832
     - 14.5 min (r27: 12.2)

No pin lost its access point. In iteration 3 the kernel killed the router when the machine's memory
ran out (19.9 GB for the router, beside a slice ECO route and a sign-off run), so the round was
started again on the same copy. The second start routed to iteration 20 in 2 h 9 min 51 s (7,791 s,
against the detailed route stage's 10,494 s for r27), with 3 violations left, and again no DRT-1231.
The round is therefore bounded by one detailed route of the top.

What the round repaired did not hold up on the extracted wires of its result (a scratch timing
session on ``8_eco_round.odb`` and its SPEF, SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r27 routed
     - After the round
   * - Clock pins over 60 ps at TT
     - 65 in sign-off (76 over the round's 58 ps target, worst 167.9 ps)
     - 6 (worst 71.2 ps)
   * - Pins over their slew limit at SS
     - 393 in sign-off
     - 1,591, of which 1,322 ``SE`` pins at 320 to 326 ps
   * - Worst setup at SS
     - -220.4 ps
     - -894.0 ps
   * - Worst hold at FF
     - -109.0 ps
     - -90.4 ps

The stage stopped at its next check, since more than 1,000 pins were over their limit at SS
(``route eco round 2: over 1000 pins within 100.0% of their slew limit at slow``). The worst path
shows why:

::

   1   45.5 1087.1  728.7 2231.6 ^ u_read_manager/u_arbiter/hold22033/Y (HB4xp67_ASAP7_75t_R)
   ...
   1   46.9  140.0   41.5 2988.2 ^ u_read_manager/eco_slew_buffer21830/Y (BUFx4_ASAP7_75t_L)
   1    1.3   40.1  210.6 3198.8 ^ u_read_manager/_1503_/Y (AND3x1_ASAP7_75t_SL)

- The hold repair put an ``HB4xp67`` at the root of the arbiter's grant net (45.5 fF), which a
  setup-critical path shares: 728.7 ps of delay at 1,087 ps of slew. Delay cells belong on the
  branch to the register that needs them.
- The slew repair gives each slow net one ``BUFx4`` beside its driver that takes every load, which
  leaves the long wire in place. On the scan enable's fanout nets (pins at 304 to 320 ps before) it
  pushed 1,322 pins just over the limit.

The routing half of the round is settled; its repairs are not. Next: hold cells on the capturing
branch only (``insert_buffer -load_pins`` per endpoint, with a setup guard), and slew repair that
splits a net's loads by place instead of buffering the whole net.
