===========
Integration
===========

The accelerator carries four copies of ``erc_top``, one beside each HBM stack. Each copy is a 5:1
rectangle with its north long edge facing the lookup engine and its south long edge facing the memory
fabric. The ports and registers are specified in the interface specification. This document lists what the
chip must provide around the block.


Clocks
======

- ``clk`` (850 MHz, 1,176 ps) and ``ctrl_clk`` (425 MHz, 2,352 ps) come from the same source.
  ``ctrl_clk`` is ``clk`` divided by two, and its rising edges are aligned with every second rising edge
  of ``clk`` at the block's pins.
- No clock is asynchronous. Paths between the two clocks are timed as synchronous and have no
  synchronizers, so the two clocks must not drift apart or be stopped one without the other.
- Both clocks must run while either reset is asserted.
- In scan shift both clocks run at 10 ns.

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


Resets
======

- ``rst_n`` resets the ``clk`` domain and is the AXI4 interface's ARESETn. The fabric's port must be
  reset by the same signal. A read left outstanding across a reset of only one end would return beats
  that the block takes as fills for its new misses.
- ``ctrl_rst_n`` resets the ``ctrl_clk`` domain and is the AXI4-Lite interface's ARESETn. The manager on
  that interface resets with it.
- Both are active low and may be asserted and released asynchronously, because the block synchronizes
  both edges. Each must be held for at least the minimum length given under Resets in the specification,
  with both clocks running.
- The block's handshake outputs fall at the second rising edge of their clock after the reset pin falls.
  ``m_axi_arvalid`` can therefore stay high for up to two ``clk`` edges after ARESETn falls, while the
  fabric's port is already in reset. The fabric must ignore it then. The AXI4-Lite outputs behave the
  same way on ``ctrl_clk`` after ``ctrl_rst_n`` falls.
- ``rst_n`` alone does not reset the AXI4-Lite port. A response that the port owes is still given, and
  one write and one read can still be taken at the first ``ctrl_clk`` edge after the ``clk`` domain
  enters reset (the write is dropped, the read returns reset values). The interface specification gives
  the exact outcome. Software should not write registers around such a reset, and should program the
  tables again after it.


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
     - Chain k of slice s (k = 0 to 3), 2,120 flops each.

The flops are ``SDFH`` cells, which have only an inverted output, so a chain of odd length returns
its pattern inverted. In shift, ``scan_en`` and ``test_mode`` are high and both resets are held
inactive. The chain lengths of a build are listed in ``reports/scan_chains.txt`` of each level's
build folder.

Hand-off views
==============

``make final-slice`` and ``make final-top`` write each level's netlist, DEF, LEF abstract, SPEF, SDC
and GDS into its build folder, and for the slice a Liberty view at the slow, typical and fast
corners. Each view is written in its own session with one corner loaded, and without a driving cell
on the clock port.
