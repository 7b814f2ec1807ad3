r30: the top's units in placement regions
=========================================

What changed
------------

r27 and r29 left the top's own units to the placer at a density of 0.35. It spread the control
registers over 830 um of the north strip and the channels, put the AXI4-Lite subordinate at the west
edge 800 ps of wire and logic from them, spread the read manager's queues over three clock regions,
and packed the read skid, its 736 hold cells and 263 input buffers into 70 x 13 um at x 550 to 600 um
of the south strip, where most of the global overflow and all router violations lay
(``runs/r29.rst``). r30 places each unit where its data flow puts it (specification, Floorplan, and
design review DR-20 to DR-25, read before the run):

- ``flow/erc_top/floorplan.tcl`` makes five placement regions from the two slices at the die's
  centre, found by query (``reports/regions.txt``):

  .. list-table::
     :header-rows: 1
     :widths: 16 52 12 20

     * - Region
       - Members
       - Cells
       - Box filled
     * - read_manager
       - read manager, slice 3's south strip registers
       - 3,482
       - 39%
     * - fill
       - fill router and read skid, slice 4's south strip registers
       - 2,784
       - 33%
     * - control (r30 only)
       - control registers, lookup ports, routers, slices 3 and 4's distribution registers
       - 13,312
       - 38%
     * - bus
       - AXI4-Lite subordinate, its reset synchronizer
       - 239
       - 6%
     * - reset
       - core reset synchronizer (centre channel)
       - 5
       - 0%

- The AXI4 AR pins lie under the read manager's box and the R pins under the fill box, with the four
  handshakes within 12 um of the centre channel.
- ``ctrl_clk`` runs on a copy of ``clk``'s trunk to the region root of the column that holds its
  registers (slice 2's): the same 21 buffers at the same places, 3 um south, hooked into the tree
  stage from ``flow/erc_top/backend.tcl``. A region root that gets no top register is taken off the
  trunk (slice 0's and slice 7's south regions, five buffers each).
- The placement density goes from 0.35 to 0.40, so that every box holds its members.

Two attempts that failed
------------------------

The installed placer and legalizer keep every cell that is not a region's member out of its box,
whatever the region's type:

- r30a (regions of the units alone): global placement pushed the routers into the centre channel and
  the distribution registers of slices 3 to 5 out of the north strip, and detailed placement stopped
  after 15 minutes on 1,700 cells it could not legalize::

    [INFO DPL-0034] Detailed placement failed on the following 1700 instances:
    [ERROR DPL-0036] Detailed placement failed.

- r30b (the routers and the centre slices' strip registers made members, new cells in a box joining
  its region before each legalization): 1,184 cells left, 630 of them the response ports' buffers on
  the die edge above the control box, the rest repair buffers that global placement had left over
  slices 3 to 5, six of them more than 27 um (the legalizer's reach) from any free row.

r30 moves a cell on the die edge into the core and a cell over a slice to the slice's nearest edge
before it joins a box, on every call of ``detailed_placement`` in the top's stages (an execution
trace in ``flow/erc_top/settings.tcl``). A trial on r30b's global placement legalized every cell.

The first tree stage of r30 then stopped in the region balance (``no top register in the region of
south_u_slice0``): the region roots of slices 0 and 7 south of their middles had no register left.
Such a root is now taken off the trunk.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (ideal clocks, SS)
     - r29
     - r30
   * - global placement
     - -145.8 ps, TNS -2,134.8 ps
     - -270.7 ps, TNS -16,261.8 ps
   * - legalized
     - -175.3 ps, TNS -3,056.9 ps
     - -243.7 ps, TNS -11,663.8 ps (worst ``u_router1/out_addr[40]``)
   * - after setup repair
     - +6.0 ps
     - +3.7 ps

``erc_top_placed_r30_centre.png`` shows the die from x 340 to 860 um with the units in colour: control
registers blue, routers and lookup ports cyan, AXI4-Lite subordinate purple, read manager red, fill
router and skid orange, strip registers brown, repeaters and other cells green, slices grey, the
regions' boxes outlined. The routers sit at the east end of the control box, about 200 um from the
lookup pins at the centre.

Tree stage
----------

The tree stage read -332.5 ps of setup (TNS -42,205.6 ps, 537 endpoints) against r29's -134.9 ps
(TNS -8,209.0 ps), with the port registers of ``clk`` within their window around a mean of 1,243.0 ps
and ``ctrl_clk``'s at 1,247.1 ps on the copy of ``clk``'s trunk. The repair that follows crawled
(-245.3 ps after 2,315 moves) and the run was stopped there::

    0* | ... | -332.498 | -58524.6 | -42205.6 | 537 | u_control/g_counter\[2\].u_hit_gate/u_icg/E
 2315* | ... | -245.293 | -51667.9 |  -2795.3 | 537 | g_strip\[0\].u_north_strip/req0_addr\[24\]$...

Both worst endpoints are the control box's doing. The hit and miss counters sit in the box, so slice
2's status register reaches its counter's clock gate enable over a long wire and then logic (DR-23),
and the routers sat at the box's east end, so their broadcast to slice 0's distribution registers
crosses 700 um. A box that holds the routers and the control registers together does not place the
routers at the lookup pins, and the counters need to be near their slices' status registers.

r30c
----

r30c keeps the south boxes, the bus box and the reset box and leaves the control registers, the
lookup ports and the routers to the placer, as in r29.

Its placement (ideal clocks, SS) is better than r29's at every step:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - r29
     - r30 (control box)
     - r30c
   * - global placement
     - -145.8 ps, TNS -2,134.8 ps
     - -270.7 ps, TNS -16,261.8 ps
     - -104.8 ps, TNS -667.3 ps
   * - legalized
     - -175.3 ps, TNS -3,056.9 ps
     - -243.7 ps, TNS -11,663.8 ps
     - -107.3 ps, TNS -886.6 ps
   * - after setup repair
     - +6.0 ps
     - +3.7 ps
     - +5.9 ps

``erc_top_placed_r30c_centre.png`` shows r30c's placement in the same colours: the control registers
along the north strip from x 345 to 700 um and down the two channels beside slice 3, the routers at
the centre, the read manager and the fill router in their boxes.

r30c's global route stage ended after the landing of its record (7,229 s on 8 threads, exit 0). Its
repairs made the top worse:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (global route, SS)
     - Before the repairs
     - After them
   * - Worst setup, TNS
     - -146.5 ps, -2,072.8 ps
     - -232.7 ps, -45,657.2 ps
   * - Slew violations
     - 1,456
     - 1,121
   * - Overflow
     - 654
     - 1,046
   * - Worst hold (FF)
     - -142.9 ps (1,171 endpoints)
     - -75.8 ps

The hold repair placed 2 buffers and resized 9 cells (RSZ-0064), since each further buffer broke
setup on the same skid inputs. The worst setup path after the repairs runs from ``m_axi_rdata[172]``
into ``u_fill_router/u_read_skid/out_data[172]``, through three ``HB4xp67`` cells that the tree stage
placed (139.8, 165.1 and 132.0 ps at SS). The budget counts from ``clk``'s mean arrival, 1,261.3 ps
on the global router's wires against 1,082.8 ps at the tree stage, while the skid's clock pin, which
the tree stage had put within the 58.8 ps window of that mean, read 1,110.9 ps. The clock tree's estimate therefore moves by up to 178 ps from
one stage to the next, and by different amounts in different parts of the die. r27's arrivals read
the same way (``flow/erc_top/paths.tcl`` on r27's ``5_cts.odb`` and on its final database with
extracted wires, SS):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Columns (143 um each)
     - Tree stage
     - Extracted
     - Difference
   * - 0 and 1 (west)
     - 1,094.4 to 1,116.1 ps
     - 1,211.4 to 1,240.9 ps
     - +112.2 to +124.8 ps
   * - 2 and 3
     - 1,107.0 to 1,114.5 ps
     - 1,235.9 to 1,274.9 ps
     - +127.6 to +160.4 ps
   * - 4 to 7 (east)
     - 1,096.1 to 1,111.4 ps
     - 1,162.1 to 1,208.9 ps
     - +58.4 to +97.5 ps

A tree balanced on the tree stage's estimates is thus about 100 ps out of balance between the west
and the east half once routed, and the port budgets, which count from the mean, move with it. r31
routes clock nets on M6 and M7 alone and estimates them on M6, to take them out of the crowded lower
layers where r29's detours were found.
