=============================================
r04, r05: placement of both levels at 6 lanes
=============================================

Both levels were run with ``make THREADS=8 place-top`` on the RTL of commit ``67e11e4``.

Slice (r04)
===========

The outline came from the synthesized area: 5,538.9 um2 of cells plus 8,426.9 um2 of SRAM at 52%
gives 130.032 x 205.200 um. Run times on 8 threads: synthesis 97 s, floorplan 21 s, grid 97 s, global
placement 453 s, detailed placement 73 s, abstract 26 s.

.. code-block:: text

   worst slack max 64.16   (u_datapath/g_lane[2].u_lane/d2_magnitude[27] -> result[12])
   worst slack min 15.60
   tns max 0.00
   placed S1 loop (tag read data to miss table registers): worst slack 380.2 ps

The S1 loop keeps 380 ps, well over the 60 ps that the later change needs. The worst path is inside
a lane's normalize and round stage. The picture (``erc_slice_placed.png``) shows the data banks on the
west and east edges with their pins facing the centre, the tag and metadata arrays back to back in
the north centre, the control (blue) on the west, the datapath (orange) in the south and east, and
the lanes (red) along the east column above the datapath rather than in the south centre.

Top (r05)
=========

The die is 1,145.232 x 229.200 um (5.00 : 1), with eight slices in a row and 11.664 um strips and
channels.

.. code-block:: text

   worst slack max 7.64    (rst_n -> u_slice7, the slice's reset input budget)
   register to register    13.08  (u_axil/bus_read_address[7], ctrl_clk -> u_control/bus_read_data[12], clk)
   tns max 0.00

The tightest register path is the register bus read, which crosses from ``ctrl_clk`` to ``clk`` as a
synchronous path and runs from the west strip to the control registers. It is timed here with ideal
clocks, so the 30 ps tree matching of the two clocks will decide it.

Not run: clock trees, routing, parasitics, the fast corner and hold.
