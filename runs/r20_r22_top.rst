r20 to r22: the top's south centre, from overflow to a routed top
===============================================================

All three runs place and route the top on r18's slice views. Figures are at the slow corner with 5%
derates and 35 ps of setup uncertainty, as the flow reports them.

r20: the fill router packed into the south strip
-------------------------------------------------

r20 (commit ``75ddb9a``) built the top's tree at -56.1 ps after repair. Its route stage was cut by
the end of a session after the first global route:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1272437        454165           35.69%            11 /  1 / 7197
   M4             1343561        500931           37.28%            10 /  0 / 5209
   M6             2953458        378920           12.83%            11 /  1 / 17701
   Total         14080317       1834045           13.03%            35 / 16 / 32169
   global_route timing: worst setup slack -503.5 ps, total negative slack -25187.4 ps, 1048 slew

Of the overflow in the report, 21,646 lay within x 550 to 650 and y 0 to 20 um, the south strip at
the die centre (572.6 um) and the slices' lower edge above it, and most of the rest just above that. The
congestion report names ``centre_fill_data``, ``m_axi_rdata`` and the R skid's nets there. The
fill router and the buffers around it filled 83 to 87% of the strip's area from x 550 to 625 um
after the tree, against 56 to 58% after global placement, with the top's cells taking about 13% of
the area outside the slices. The placement density target was 0.55.

The worst path after the tree was slice 7's ``scan_out[32]`` at -56.1 ps: the chain's last register
is in the east slice and its pin on the west edge, with 100 ps taken outside in function mode.

r21: density 0.35
-----------------

r21 placed the top at a density target of 0.35 (``flow/erc_top/settings.tcl``) and gave the scan
ports no time outside in function mode, where they carry nothing (SDC and ``signoff/erc_top.toml``).
The strip held 33 to 40% of its area from x 500 to 650 um after placement, with the fill router
spread from x 500 to 700 um and into the channels on either side of slice 4. The first global route:

::

   M2             1272084        440414           34.62%             5 /  0 / 722
   M4             1343561        511396           38.06%             6 /  0 / 625
   M6             2953458        366557           12.41%             7 /  0 / 1860
   Total         14079964       1763497           12.52%            21 /  3 / 3252
   global_route timing: worst setup slack -234.1 ps, total negative slack -54163.1 ps, 947 slew

Of the 3,223 overflow in the report, 2,565 were within x 550 to 600, y 0 to 20 um, and most of
those in x 580 to 595 and the lowest 8 um of the strip. The rows there were 80 to 98% full after the
tree. Of the 263 um\ :sup:`2` of cells in x 560 to 600, y 0 to 8 um, 110 um\ :sup:`2` were 1,507 hold
buffers (BUFx2), 61 um\ :sup:`2` the skid's registers and 27 um\ :sup:`2` the 263 input buffers of
``m_axi_r*``. Each of those inputs needs a hold chain: its budget counts from the registers' mean
clock arrival of about 1.08 ns, so the 5% derates alone leave about 110 ps to add, and the hold
repair puts the chain beside the register that the input feeds. The run was stopped during the repair
that follows the first global route.

r22: delay cells for hold
-------------------------

r22 lets the top's hold repair use the kit's delay cells HB1xp67 to HB4xp67 (40 to 50 ps each at the
fast corner, against 17 to 20 ps for BUFx2), which the platform's dont-use list bars elsewhere
(``hold_cells`` in ``flow/erc_top/backend.tcl``; the slice sets no list). It starts from r21's
placement. The tree stage put in 1,684 hold cells, 1,539 of them HB4xp67, and only 411 of them in
x 560 to 600, y 0 to 8 um, where cells now take 191 of 320 um\ :sup:`2`. The first global route:

::

   M2             1272059        434486           34.16%             2 /  0 / 80
   M4             1343561        505636           37.63%             3 /  0 / 88
   M6             2953458        364060           12.33%             3 /  0 / 188
   Total         14079939       1705935           12.12%             9 /  0 / 357
   global_route timing: worst setup slack -258.4 ps, total negative slack -7138.2 ps, 1011 slew

The worst path at global route runs from ``m_axi_arready`` into ``u_read_manager/miss_credit[5]``.
Its input delay counts from a reference register whose clock arrives at 1,290.7 ps with the global
routes' parasitics, while the capturing register's arrives at 1,035.3 ps, so 255 ps of the miss is
the spread of the two registers' clocks. The next paths (about -110 ps) run from the AXI4-Lite bus
registers into ``u_control``, from the lookup skids into the routers, and from the R skid into the
AR address registers.

The tree itself balances each region's mean to its slice within 17.6 ps, but not every register.
Read again on r22's tree-stage database with placement estimates (slow corner), 6,765 of the top's
7,441 registers arrive between 1,125 and 1,175 ps; the tails run from 1,040.3 ps
(``g_strip[5].u_south_strip/miss_credit``) to 1,276.5 ps (``g_strip[5].u_south_strip/fill_valid``),
and 153 registers of ``u_control``'s descriptor table and 20 of the fill router's ``fill_data``
arrive after 1,200 ps. Sign-off holds the port registers to 58.8 ps of the mean (5% of the
period), so these tails are the next thing to mend in the top's tree.

After the tree, the first hold repair left 350 endpoints at -24.5 ps, all on ``SE`` pins behind
``scan_en``. Sign-off holds ``scan_en`` constant in both modes, so these paths are not timed there;
the flow frees ``scan_en`` only to repair the shift paths.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r20
     - r21
     - r22
   * - Density target
     - 0.55
     - 0.35
     - 0.35
   * - Setup after the tree, after repair (ps)
     - -56.1
     - -91.2
     - -93.5
   * - Hold cells after the tree
     - not counted
     - not counted
     - 1,684
   * - First global route: overflow
     - 32,169
     - 3,252
     - 357
   * - First global route: wirelength (um)
     - 1,192,148
     - 1,129,965
     - 1,088,153
   * - First global route: worst setup (ps)
     - -503.5
     - -234.1
     - -258.4
   * - First global route: total negative slack (ps)
     - -25,187.4
     - -54,163.1
     - -7,138.2

r22: detailed routing
---------------------

The repair after the first global route took 1 h 45 min, most of it in the setup and hold repairs on
global-route parasitics, and left -251.2 ps of setup (total -14,786.9 ps) and -59.3 ps of hold
(``u_read_manager/m_axi_araddr[32]``); the second global route had 441 overflow. The detailed router
then came down as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 33,585
     - 38 min
   * - 1
     - 4,681
     - 38 min
   * - 2
     - 2,977
     - 12 min
   * - 3
     - 412
     - 7 min
   * - 4
     - 169
     - 3 min
   * - 5 to 10
     - 142 to 93
     - 2 to 4 min each

After iteration 1 the violations lay in the south strip between x 350 and 800 um and in the north
strip between x 250 and 450 um, where the strips' cells are densest (M3 spacing, end-of-line
keep-outs on M2 to M4, shorts on M2 and M3). Iterations 11 to 20 took it from 27 to 1. The router
ran 2 h 17 min, the whole route stage 4 h 12 min (15,106 s on 8 threads). The one violation left is an
M3 spacing between VSS and ``u_fill_router/u_read_skid/net21276`` at (584.7, 2.7) um, which the
listing and fill stage names and does not mend.

On extracted wires (``flow/final.tcl``) the top reads -207.7 ps of setup, -8,908.8 ps in total, and
358 slew violations. It has 35,968 cells, 5.0% of them SLVT. Views and GDS were written, and the
project's plan check passed on the filled database.

Own checks and sign-off on r22
------------------------------

- Scan shift simulation on the top's final netlist (``tests/scan/run.sh top``): passed, 35 chains,
  3,878 shift cycles, no mismatch. It first stopped in the cell models, since timing repair had
  swapped some clock gates to ``ICGx1_ASAP7_75t_SL``; those now share the R gate's model.
- Plan check on ``8_eco.odb``: passed.
- Flat timing (``flow/flat_timing.sh``, both netlists and SPEF files, one session per corner and
  mode): slow func setup -207.7 ps, hold -18.1 ps (32 endpoints); fast func hold -50.0 ps
  (247 endpoints); slow shift hold -13.5 ps; fast shift hold -30.9 ps. Each session took 9 to 12
  minutes.
- ``signoff run signoff/erc_top.toml --record``: had run about 55 minutes when this was written,
  and the session ends before it can finish. Finished checks: lock, size, design, bench (16 of 16) and coverage pass. Equivalence,
  RTL match, antenna and placement failed only on their pending rows, now removed. Structure listed
  20 constant AXI outputs and 5 unread inputs that the interface defines; they are listed under
  ``[[allow]]``, and a run of that check alone then passed. LVS found the slice's cell in the top's
  GDS drawn differently from the slice's own GDS and traced no connections. Gate-level simulation
  failed every test on the top's synthesized netlist from seed 2 on:

  ::

     %Error: erc_slice_lookup.sv:122: Assertion failed in erc_tb.dut.u_u_slice2.u_control.u_lookup: waiter replay missed in set d2

  The cause has not been looked at. The grid and macro checks passed but for their pending rows
  (removed). The crossing check failed: the synchronizer entry for ``rst_n`` finds it reaching each
  slice's ``rst_n`` pin, which is no flip-flop at this level, and the shift-mode entry for the resets
  matches no crossing. The mutant check of the top passed with no survivor listed (two mutants set
  aside by the tool's own rule and redrawn). The checks that did not finish (gate-level runs on the final
  netlist, DRC, power, IR drop, slack, clocks, electrical, levels and the rest) are named in
  ``signoff/pending``.
