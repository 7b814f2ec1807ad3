r22's sign-off, and r23 to r25: the top's clock held, the slice's slew ECO
===========================================================================

r22's full sign-off run
-----------------------

The top's first whole ``signoff run`` (``signoff run signoff/erc_top.toml -j 4 --record``) ran on
r22's layout with the configuration of commit ``3d821ef``. Before it, four faults that the cut run of
the previous record had shown were mended:

- The early run in CI failed the sdc check on the 32 slice scan ports, whose function-mode budget
  was 0 ps ("max above 0"). An early run with 5 ps passed; the SDC and the configuration now give
  them 10 ps.
- The reset crossing entry failed where ``rst_n`` reaches each slice's ``rst_n`` pin. The
  synchroniser entry now names the top's two first stages, and a second entry takes the slices'
  pins, whose synchronizers the slice's own run judges. The shift-mode entry matched nothing, since
  shift mode is not searched, and is gone. A run of the crossing check alone then passed (2 and 8
  crossings).
- LVS found the slice drawn differently in the top's GDS. The stream had drawn ``erc_slice`` as an
  empty cell: KLayout read the slice's LEF, given by a relative path, from the DEF's folder, found
  nothing and made a dummy macro with a warning only, and the script's check passed empty cells.
  With the LEF found, the slice's own copies of the standard cells then collided with the kit's and
  arrived empty. ``flow/gds.py`` now takes absolute paths, reads a block's GDS into its emptied cell
  after the DEF (``--block``) and fails on any empty cell; streamed again, the slice cell in r22's
  GDS holds the slice GDS's 486,645 shapes and 111 child cells.
- Gate-level simulation failed every test from random start 2 on the top's netlist, in which the
  slices run as RTL: the lookup's replay check fired at the first clock edge, on power-up values,
  before the synchronized reset had reached the pipeline. The check now starts after the first
  reset (simulation only). The top's gate-level bench rebuilt with that file passed all 12 tests
  from random starts 2, 3 and 4, and the old build still failed at 2.

Results:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Figures
   * - lock, size, design, structure, bench, coverage
     - pass
     - bench 16 of 16; coverage 99.8% of lines and 99.7% of branches; structure with the listed constant AXI outputs and unread inputs
   * - equiv, rtl, gatesim, mutants
     - pass
     - gate-level simulation 24 of 24; mutants 30 of 30, and 20 of 20 in control logic
   * - crossings, placement, grid, macros, lvs, parasitics, corners, exceptions, constrained, sdc, power
     - pass
     - LVS 7 of 7, traced to the cells' pins (the kit has no LVS deck); power 262.3 mW on the workload
   * - slack
     - open
     - setup -207.75 ps at SS (238 endpoints, -8.912 ns in all), worst
       ``u_read_manager/g_queue[0].u_queue/read_pointer`` to ``m_axi_araddr[30]``; hold -50.0 ps at FF
       (242 endpoints), -37.3 ps at TT, -21.1 ps at SS (``scan_in[0]``); output setup -33.6 ps
       (``scan_out[29]``)
   * - electrical
     - open
     - 358 pins over the slew limit at SS, worst ``place13933/A`` 522.5 ps against 320 ps
   * - clocks
     - open
     - port skew 108.9 ps at SS (578 of 849 port registers over 58.8 ps), 79.3 ps at TT, 68.7 ps at FF;
       clock pin slew 220.4 ps at TT (105 of 7,441 pins over 60 ps)

   * - ir
     - fail
     - 2.724% on VDD (19.1 mV at ``wire18377``, 719.0, 109.4 um) and 2.610% on VSS (at ``u_slice0``),
       against 2%, with one source point a bump
   * - drc
     - fail
     - V6 spacing (128,201 markers), M6 maximum width (1,210) and M4 width multiples (10,423), on 529
       of the die's 2,645 windows
   * - routing
     - open
     - the router's one M3 spacing violation, VSS against ``u_fill_router/u_read_skid/net21276``
   * - levels
     - open
     - the slice's last run is on other RTL (the lookup's check since changed)
   * - goals
     - pass
     - channel occupancy 0.999, hit latency 12 cycles

The verdict line read ``SIGNOFF FAIL erc_top (not signed off): 22 passed; failed: ir, drc; open:
routing, slack, clocks, electrical, levels``. The run took 11,074 s on four jobs, beside the other
runs of this record; DRC alone took about 37 minutes. Its figures are the top's rows of
``runs/signoff.csv``.

Two causes stand behind most of these figures:

- **The trunk's east half was swapped to SL.** On the extracted top, slice 4's leaf buffer took its
  input at 723.6 ps and slice 0's at 807.8 ps, where the tree stage had balanced them. The route
  stage's timing repair had swapped ``slice_trunk_main_9`` and 10 and ``slice_trunk_8`` to 10, 20
  trunk buffers in all, from L to SL, since that gained setup on paths launched in the east. The
  regions east of the die centre then ran about 100 ps ahead of the west, and the read manager,
  which lies across that boundary, met -207.7 ps behind four delay cells of 108 to 131 ps each that
  the hold repair had put on its paths. With placement estimates on the clock, the port registers
  outside the 58.8 ps window went from 27 after the tree to 351 after the repair at global route.
- **Long clock leaf wires.** The tree builder's own clock-net repair put 14 repeaters
  (``wire18346`` to ``wire18383``, ``max_length18347`` and others) on leaf nets where registers
  hung far from their driver, and timing repair later swapped them to SL. Together with some leaf
  nets that the builder left long (``clkbuf_1_0_0_clk_ungated_u_slice7_net``, two registers at
  154 ps) these give the clock pins over 60 ps. A scratch tree that also held the clock nets kept
  the same 14 repeaters, so they come from the builder, before the cells are held.

The DRC and IR findings and their fixes:

- The V6 markers lie in the grid's stacks from the M5 straps to M8: pdngen spaced their cuts by the
  technology LEF (34 nm) where the deck wants 45 nm, and the stacks' M6 pads took the full 1.6 um
  height of the M8 straps (M6.W.2). ``flow/erc_top/pdn.tcl`` now gives these stacks a 78 nm cut
  pitch and at most six rows, and the M8-M9 vias a 114 nm pitch. A scratch grid on r22's floorplan
  had no V6 closer than 78 nm and no M6 pad over 640 nm; the deck has not run on it.
- The M4 markers run along slice 3's west edge (x 438.08 um), where the top reaches the slice's
  M4 pins. Their cause has not been looked at.
- The IR drop counted one source point a bump. ``flow/bumps.tcl`` now takes each bump as a 16 um
  pad on its rail's M9 strap, with a point every 2 um along the strap. Run alone on r22 (``signoff
  --only ir``), the drop was then 1.929% on VDD and 2.116% on VSS (14.8 mV at ``u_slice0``). M8 and
  M9 carry nothing but the grid, so their pitch is halved to 10.8 um for the next run.

r23: the slice again, with its clock held and a slew ECO
--------------------------------------------------------

The tree stage now holds (``dont_touch``) every buffer and inverter from a clock port down, after
connecting their supplies (``global_connect`` passes held cells by; the first try stopped at the
supply check). Clock gates are passed through but left free, since their enables are data. Routing
is split into ``global_route.tcl`` and ``detail_route.tcl``, so a cut run restarts from the global
route. The slice's stage after routing is ``flow/slew_eco.tcl``: on the extracted routed database
it upsizes the leaf buffers of clock pins over 58 ps at the typical corner, buffers nets within 95%
of a slew limit, repairs hold, reroutes the touched nets, extracts again, and repeats up to three
rounds; it fails if a slew or a router violation is left.

r23 rebuilt the slice from synthesis on commit ``3d821ef`` and its successor (the ECO's rounds). The
tree stage read +31.9 ps with 1,404 clock cells held; global route +0.8 ps after repair; the router
left no violation (3,183 s on eight threads). The first ECO try, a single round, upsized
``clkbuf_2_2_0_u_datapath/u_rotator/_2709_`` to BUFx16f for ``bank_words[75]`` (59.5 ps, measured
57.1 ps after the resize), but the rerouted leaf came out at 65.5 ps, and the stage failed. That is
why the stage now works in rounds. A swap of that buffer to SL then read 57.9 ps, but after the
round's routing the pin stood at 70.7 ps, since the router had reworked the neighbourhood of the
hold buffers. The stage now gives each slow clock pin a BUFx4 of its own beside its register.
The routed slice also read -2.4 ps of hold at the fast corner, which the rounds repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routed (round 1's input)
     - After round 1 (round 2's input)
   * - Worst register clock pin slew at TT
     - 59.5 ps (``bank_words[75]``)
     - 48.2 ps (``miss_credits[0]``)
   * - Worst data pin slew (limit 320 ps)
     - 303.5 ps at FF
     - 303.5 ps at FF
   * - Setup at SS
     - +23.4 ps
     - +23.3 ps
   * - Hold, worst corner
     - -2.4 ps (FF)
     - +4.5 ps (FF)
   * - Cells changed, nets rerouted
     - 
     - 1 clock buffer and 45 hold buffers, 92 nets

The router left no violation. The stage's own summary line gives the worst hold as 1.0 ps when
every corner is positive, since its minimum starts from 1.0; the figure above is the fast corner's
own line. That run then stopped at the supply check, since the new clock
buffer was held before ``global_connect`` had reached it; the stage now connects it first, and was
run again.

r24: the top's tree and global route with the clock held (scratch)
------------------------------------------------------------------

r24 rebuilt r22's tree and global route from r22's placement in a scratch folder, with the held
clock cells and r18's slice views, to judge the change before a whole run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - r22
     - r24
   * - Setup after the tree and its repair
     - -93.5 ps
     - -90.6 ps
   * - First global route
     - -258.4 ps
     - -208.8 ps
   * - After the repair at global route
     - -251.2 ps
     - -166.2 ps
   * - Trunk buffers swapped to SL
     - 20 of 56
     - 0 of 56
   * - Port registers outside 58.8 ps (placement estimates on the clock)
     - 351 of 953
     - 27 of 953

The 27 are the tree's own: the R skid's early registers (down to -150.5 ps), the lookup skids
(-104 ps) and the read arbiter (-66 ps).

r25: the top on r23's views
---------------------------

r25 builds the top from synthesis on r23's slice views, with the held clock, the mended grid
stacks and M8 and M9 at a 10.8 um pitch (``make global-route-top``). Its tree stage (2,005 s on
eight threads) held 1,437 clock cells and balanced regions and slices to 1,191.3 ps within 23.9 ps
(the slice view's insertion is now 345.7 ps, against r18's 371.3 ps); ``ctrl_clk`` met ``clk`` at
1,110.4 against 1,106.3 ps. Setup read -198.3 ps before the stage's repair (r22: -160.4 ps) and
-113.7 ps after it (r22: -93.5 ps), with 84 slew violations. The global route had just started when
it was stopped to give the landing checks the machine; the next run starts from ``5_cts.odb``.

r23's sign-off run
------------------

``signoff run signoff/erc_slice.toml -j 4 --record`` on r23 (6,062 s, beside other runs) ended:

::

   FAIL  ir           1 of 2 items passed, 5571 s
           fail drop/VSS: 1.4241 % (at most 1), 9.97 mV at clkbuf_0_clk_gates_clk_net (64.314, 93.96)
   PASS  mutants      2 of 2 items passed, 6062 s
   SIGNOFF FAIL erc_slice (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Clocks, electrical, slack (36 of 36), routing, DRC, LVS, gate-level simulation (24 of 24),
bench, coverage and mutants pass, so the two rows that r18 needed are gone. Power read 31.35 mW
(r18: 31.64 mW). The VSS drop of 1.424% is new: r18 read 0.93% on the same grid, and the cause has
not been looked at. The mutant check still lists survivors 93, 95 and 102. Its figures are the
slice's rows of ``runs/signoff.csv``.
