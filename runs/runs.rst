====
Runs
====

Every figure here is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 35 ps setup
uncertainty and 5% derates, as the flow reports it after the named stage. No run has reached global
routing yet, so overflow and DRC counts do not exist for any of them. Hold figures before the clock
tree are not meaningful and are not listed.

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

r01 and r03 ran on RTL that no commit holds (the slice control and top while they were being
written). r02 ran on commit ``23c1b21``; r04 and r05 on commit ``67e11e4``. The pictures are made by
``make pictures`` (``flow/picture.py``).

Records: ``r01_r02_first_synthesis.rst`` (cell counts and the choice of ``LANES``),
``r03_top_first_placement.rst``, ``r04_r05_placement.rst``. Pictures: ``erc_slice_placed.png`` and
``erc_top_placed.png`` (r04 and r05).
