=====================================
r01, r02: first synthesis and LANES
=====================================

r01 was the first synthesis of the slice (``make synth-slice``, Yosys with ``read_slang``, ASAP7 SS
libraries, LVT first) on the first RTL of the slice control, at the planned 8 lanes. It gave 46,515
cells, of which 8,980 were flops and clock gates and 3,847 buffers and ties, against the plan's
estimate of 28,000.

r02 synthesized the slice RTL of commit ``23c1b21`` (slice control with its restructured install
path) at 6, 8 and 10 lanes from copies of the package in ``build/``:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops and clock gates
     - Area with SRAMs (um2)
   * - 6
     - 38,683
     - 8,560
     - 13,794
   * - 8
     - 43,393
     - 9,025
     - 14,341
   * - 10
     - 47,423
     - 9,497
     - 14,836

The largest units at 6 lanes:

.. code-block:: text

   u_datapath.g_lane[*].u_lane     erc_dequant_lane          1,869 cells each
   u_datapath.u_row_queue          erc_slice_row_queue       5,431 (2,239 flops)
   u_control.u_miss_table          erc_slice_miss_table      4,685 (1,122 flops)
   u_control.u_fill_buffer         erc_slice_fill_buffer     4,265 (1,559 flops)
   u_datapath.u_rotator            erc_slice_rotator         3,254 (641 flops)
   u_control.u_install             erc_slice_install         2,609

Each lane costs about 2,350 cells with its share of element select and response width, so no lane
count in the allowed range reaches 28,000. The count nearest 28,000 is 6, and we set ``LANES = 6``
(commit ``67e11e4``). A 64-element row then takes 11 beats, and the block streams 48 elements per
cycle at full occupancy. The top synthesized to 23,386 cells at either lane count (7,548 flops and
clock gates), against the plan's 14,000; its registers are mostly strip registers (distribution,
fill bus and miss path) and the descriptor and counter registers.

The slice is 38% over the plan's cell estimate and the top 67% over; both stay under the planned
sizes in the sign-off limits (56,000 and 28,000). Not done: an area study of the lane, the row
queue depth and the fill buffer, which are the places to look first.
