=======================
Interface specification
=======================

``erc_top`` has two lookup ports, eight response channels (one per slice), a 256-bit AXI4 read manager
and an AXI4-Lite subordinate for its registers. Everything except the AXI4-Lite port runs on ``clk``.
The key, the hash, the row layout and the dequantization arithmetic are defined under Formats in the
specification, and this document refers to them.


Ports of erc_top
================

Widths are given at ``LANES`` = 6, the value in ``erc_pkg``. The design supports 6 to 10 lanes, and
``rsps_data`` and ``rsps_keep`` scale with it. ``rsps_*`` stands for the eight channels ``rsp0_*`` to
``rsp7_*``, and channel s is driven by slice s.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1,176 ps.
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, 2,352 ps, from the same source as ``clk``, rising edges aligned with every second
       ``clk`` edge.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk`` domain, active low. It is also the AXI4 interface's ARESETn.
   * - ``ctrl_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``ctrl_clk`` domain, active low. It is also the AXI4-Lite interface's ARESETn.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, drives the ``SE`` pin of all clock gates. Low in function.
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers. Low in function.
   * - ``scan_in``
     - in
     - 35
     - its chain's
     - Chain inputs. Bits 2:0 are the top's chains, bit 3+4s+c is chain c of slice s. Not read in
       function (``scan_en`` and ``test_mode`` low).
   * - ``scan_out``
     - out
     - 35
     - its chain's
     - Chain outputs, numbered as ``scan_in``. Low until scan insertion. Valid only in shift
       (``scan_en`` high): in function they carry the last chain flops' state and are not sampled.

Lookup ports
------------

Port p is ``lk0_*`` or ``lk1_*``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lkp_valid``
     - in
     - 1
     - ``clk``
     - A lookup is offered.
   * - ``lkp_ready``
     - out
     - 1
     - ``clk``
     - The port takes the lookup at this edge.
   * - ``lkp_key``
     - in
     - 32
     - ``clk``
     - Table ID in bits 31:28, row index in bits 27:0.
   * - ``lkp_tag``
     - in
     - 8
     - ``clk``
     - Returned with every beat of the answer.

Response channels
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsps_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered.
   * - ``rsps_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the beat at this edge.
   * - ``rsps_data``
     - out
     - 192
     - ``clk``
     - ``LANES`` FP32 elements, lane i in bits ``[32i+31:32i]``.
   * - ``rsps_keep``
     - out
     - 6
     - ``clk``
     - Bit i set when lane i holds an element of the row.
   * - ``rsps_tag``
     - out
     - 8
     - ``clk``
     - The lookup's tag.
   * - ``rsps_port``
     - out
     - 1
     - ``clk``
     - The lookup port that took the lookup.
   * - ``rsps_last``
     - out
     - 1
     - ``clk``
     - Last beat of the row.
   * - ``rsps_err``
     - out
     - 1
     - ``clk``
     - Error beat: the lookup gets no row.

AXI4 read manager
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - ARVALID.
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - ARREADY.
   * - ``m_axi_araddr``
     - out
     - 48
     - ``clk``
     - ARADDR, 32-byte aligned.
   * - ``m_axi_arid``
     - out
     - 3
     - ``clk``
     - ARID, the slice number.
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - ARLEN, 0 to 2.
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - ARSIZE, always 5 (32 bytes).
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - ARBURST, always INCR (1).
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - RVALID.
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - RREADY.
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     - RDATA, byte k in bits ``[8k+7:8k]``.
   * - ``m_axi_rid``
     - in
     - 3
     - ``clk``
     - RID.
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - RRESP.
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - RLAST, not used.

AXI4-Lite subordinate
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``ctrl_clk``
     - AWVALID.
   * - ``s_axil_awready``
     - out
     - 1
     - ``ctrl_clk``
     - AWREADY.
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``ctrl_clk``
     - AWADDR, byte address. Bits 1:0 are not read, since every register is one 32-bit word.
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``ctrl_clk``
     - WVALID.
   * - ``s_axil_wready``
     - out
     - 1
     - ``ctrl_clk``
     - WREADY.
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - WDATA.
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - WSTRB.
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``ctrl_clk``
     - BVALID.
   * - ``s_axil_bready``
     - in
     - 1
     - ``ctrl_clk``
     - BREADY.
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - BRESP, always OKAY.
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``ctrl_clk``
     - ARVALID.
   * - ``s_axil_arready``
     - out
     - 1
     - ``ctrl_clk``
     - ARREADY.
   * - ``s_axil_araddr``
     - in
     - 12
     - ``ctrl_clk``
     - ARADDR, byte address. Bits 1:0 are not read.
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``ctrl_clk``
     - RVALID.
   * - ``s_axil_rready``
     - in
     - 1
     - ``ctrl_clk``
     - RREADY.
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - RDATA.
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - RRESP, always OKAY.


Handshakes
==========

Every valid and ready pair works as in AXI.

- A transfer takes place at a rising edge of the port's clock where valid and ready are both high.
- A source that raises valid holds it, and holds the payload stable, until the transfer.
- Valid never waits for ready. Ready may wait for valid.
- Either side may hold ready low for any number of cycles.

The block's readies and valids are register outputs gated with reset flops. ``m_axi_arvalid``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are also gated by their reset pins, so each of them can fall
combinationally from its own reset pin (Resets below). No handshake output depends combinationally on
any other input.


Lookups and responses
=====================

Lookup ports
------------

``lkp_ready`` is low while ``CTRL.enable`` is 0, while a flush runs (``STATUS.flush_busy``), while the
``clk`` domain is in reset, and while the port's input stage is full. It follows ``CTRL.enable`` and
``STATUS.flush_busy`` one ``clk`` cycle late. The input stage fills when the router holds a lookup for a
slice that has no free entry in its input queue. Lookups of one port are routed in the order they are
taken, so one such lookup holds back all later lookups of that port, for every slice.

A lookup uses the descriptor in force in its router cycle, the cycle in which the router takes it from
the input stage. That is the cycle after the port takes it, unless earlier lookups of the port wait for
request credits. A lookup whose table is disabled in its router cycle is answered with one error beat.
Tags need not be unique. The answer carries only the tag and the port, so a requester that must tell
its answers apart keeps its tags unique among its outstanding lookups.

Every lookup that a port takes gets exactly one answer on the response channel of its slice (hash bits
2:0), unless ``rst_n`` asserts first. The answer is either a whole row or one error beat.

Response channels
-----------------

A row of E elements (Formats, Rows in memory) is sent as ceil(E / ``LANES``) beats, lowest element
first. Element ``j*LANES + i`` is in lane i of beat j.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Beat
     - ``keep``
     - ``last``
     - ``err``
     - ``data``
   * - not last
     - all ones
     - 0
     - 0
     - elements
   * - last of a row
     - low E - (beats-1) * ``LANES`` bits set
     - 1
     - 0
     - elements in the kept lanes
   * - error beat
     - all zeros
     - 1
     - 1
     - not defined

``tag`` and ``port`` are valid on every beat. At six lanes six of the eight row formats end in a
partial beat. While ``rsps_valid`` is low the channel's payload keeps its last value, so a consumer's
wires into the pooling adders do not toggle between rows. This holds in reset too, except that the
payload can still change at the edge at which the ``clk`` domain enters reset and at the next edge. After
power-on it is not defined until the edge after the one at which the ``clk`` domain first enters reset.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Elements E
     - Formats
     - Beats
     - Elements in the last beat
     - ``keep`` of the last beat
   * - 16
     - 8-bit L=0
     - 3
     - 4
     - ``001111``
   * - 32
     - 8-bit L=1, 4-bit L=0
     - 6
     - 2
     - ``000011``
   * - 48
     - 8-bit L=2
     - 8
     - 6
     - ``111111``
   * - 64
     - 8-bit L=3, 4-bit L=1
     - 11
     - 4
     - ``001111``
   * - 96
     - 4-bit L=2
     - 16
     - 6
     - ``111111``
   * - 128
     - 4-bit L=3
     - 22
     - 2
     - ``000011``

- Rows never interleave on a channel. Once a row's first beat is out, the channel sends only that row's
  beats until its last.
- Rows of one channel leave in no fixed order relative to the lookups. The tag and port identify them.
  A slice sends its rows in the order in which it issues them, and an entry's waiters replay in the
  order in which they joined it.
- The consumer may hold ``rsps_ready`` low for any time. The other channels and the AXI4 read channel
  keep running. The held channel's slice stops taking lookups once its queues fill, and the first lookup
  of a port for that slice then holds that port (see Lookup ports).


AXI4 read manager
=================

A miss reads one row. The address is the row address (Formats, Rows in memory), ``ARID`` is the slice
number, ``ARSIZE`` is 5 and ``ARBURST`` is INCR. A row of B beats (the stride, one to three) is read as
one burst with ``ARLEN`` = B-1, unless it crosses a 4 KB boundary. Such a row is read as two bursts under
the same ID, the first ending at the boundary and the second starting there. The second is the next AR
after the first, with no other burst between them.

For example, a table of 64-byte rows (stride 96 bytes) with its base at ``0x1000`` has row 42 at
``0x1FC0``. It is read as ``ARADDR`` = ``0x1FC0``, ``ARLEN`` = 1 and then ``ARADDR`` = ``0x2000``,
``ARLEN`` = 0.

- Each slice issues its reads in the order of its misses. Reads of different slices are ordered by a
  round-robin arbiter, and the order between IDs is free.
- A slice has up to eight rows in flight (its miss-merge entries), so up to 16 bursts can be outstanding
  under one ID.
- Beats of one ID must return in the order of that ID's bursts, as AXI requires. Beats of different IDs
  may interleave at any beat.
- The block counts the beats of each row from the row's length code and ignores ``RLAST``. A fabric that sends a
  wrong beat count or a beat for an ID with nothing outstanding breaks the block, and the result is not
  specified.
- ``RRESP`` other than OKAY on any beat of a row, in either of its bursts, marks the whole row as an
  error. Nothing is installed, and each lookup waiting for the row gets one error beat. A later lookup
  of the key misses and reads the row again.
- ``m_axi_rready`` is low while the R skid is full. The skid fills when its oldest beat is for a slice
  whose fill buffer is full, and then beats of all IDs wait. The fill buffer frees a row's slots when
  the row's install write is issued, or when a row with an error response is dropped. Neither depends
  on any response channel.


AXI4-Lite subordinate
=====================

- Addresses are 12-bit byte addresses of 32-bit registers.
- The subordinate holds one write and one read at a time. Once a write's address is taken, ``AWREADY``
  stays low until the write's ``B`` handshake, and ``WREADY`` does the same once its data is taken.
  ``ARREADY`` stays low from a read's ``AR`` handshake until its ``R`` handshake. Otherwise ``AWREADY``,
  ``WREADY`` and ``ARREADY`` are high, apart from the resets. They are low while the ``ctrl_clk`` domain
  is in reset and at the first ``ctrl_clk`` edge after it leaves, and around an ``rst_n`` reset as
  given under Resets below. Reads and writes do not wait for each other.
- ``AW`` and ``W`` may come in either order or together. Two ``ctrl_clk`` cycles after the later of the
  two handshakes, the register changes and ``BVALID`` rises, at the same edge.
- ``RVALID`` rises one ``ctrl_clk`` cycle after the ``AR`` handshake. ``RDATA`` is the register as it
  stands just after the ``AR`` handshake edge.
- ``BRESP`` and ``RRESP`` are always OKAY.
- A write with ``WSTRB`` other than ``0xF`` is ignored, and it is still answered.
- Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x000``
     - ``CTRL``
     - RW
     - Enable and flush.
   * - ``0x004``
     - ``STATUS``
     - RO
     - Idle, initializing, flush busy.
   * - ``0x008``
     - ``CONFIG``
     - RO
     - Lanes, slices and ports.
   * - ``0x100 + 16t``
     - ``DESC_CTRL(t)``
     - RW
     - Table t's enable and format, t = 0 to 15.
   * - ``0x104 + 16t``
     - ``DESC_BASE_LO(t)``
     - RW
     - Table t's base, bits 31:5.
   * - ``0x108 + 16t``
     - ``DESC_BASE_HI(t)``
     - RW
     - Table t's base, bits 47:32.
   * - ``0x200 + 8s``
     - ``HITS(s)``
     - RO
     - Slice s's hit counter, s = 0 to 7.
   * - ``0x204 + 8s``
     - ``MISSES(s)``
     - RO
     - Slice s's miss counter.

Every other address, ``0x10C + 16t`` included, is unmapped. Bits not listed below read 0 and are
ignored on writes. The registers reset with ``rst_n`` and none with ``ctrl_rst_n``. The descriptor bases
reset to 0 like the other fields.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``enable``
     - RW
     - 0
     - Opens the lookup ports.
   * - 1
     - ``flush``
     - W
     - 0
     - Writing 1 starts a flush. Reads 0.
   * - 31:2
     - reserved
     - RO
     - 0
     -

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``idle``
     - RO
     - 0
     - The lookup input stages and routers are empty, every request credit is back, and every slice
       is idle: its input queues, S0 to S2, parking queue, miss-merge table and fill buffer are empty,
       and no install or sweep runs. A miss-merge table empties only after its rows have returned, so
       no AXI4 read is outstanding either. Rows in the row queues, lanes and response registers do not
       count. The bit is taken through registers and shows the slices' state of three cycles earlier.
       A flush waits for the same condition.
   * - 1
     - ``initializing``
     - RO
     - 1
     - The slices are sweeping their tags after a ``clk`` reset. It reads 1 from the reset until every
       slice has finished its sweep, and at least 16 cycles after the reset ends. A flush's sweep shows
       only in ``flush_busy``.
   * - 2
     - ``flush_busy``
     - RO
     - 0
     - A flush runs. Set by a write of ``CTRL.flush`` = 1 and cleared when the flush ends (see
       Flush below).

CONFIG
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 7:0
     - ``lanes``
     - RO
     - 6
     - ``LANES``, elements per beat.
   * - 11:8
     - ``slices``
     - RO
     - 8
     - Slices.
   * - 15:12
     - ``ports``
     - RO
     - 2
     - Lookup ports.

``CONFIG`` reads ``0x00002806`` at six lanes.

Table descriptors
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 10 36

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``DESC_CTRL(t)``
     - 0
     - ``enable``
     - RW
     - 0
     - The table's lookups are served. When 0 they get an error beat.
   * - ``DESC_CTRL(t)``
     - 1
     - ``wide``
     - RW
     - 0
     - 1 for 8-bit values, 0 for 4-bit.
   * - ``DESC_CTRL(t)``
     - 3:2
     - ``length``
     - RW
     - 0
     - Length code L, value bytes 16(L+1).
   * - ``DESC_BASE_LO(t)``
     - 31:5
     - ``base``
     - RW
     - 0
     - Base address bits 31:5. Bits 4:0 read 0.
   * - ``DESC_BASE_HI(t)``
     - 15:0
     - ``base``
     - RW
     - 0
     - Base address bits 47:32.

- While the table is enabled, a write to ``DESC_BASE_LO`` or ``DESC_BASE_HI`` is ignored, and a write to
  ``DESC_CTRL`` changes only ``enable``.
- While the table is disabled, a write to ``DESC_CTRL`` takes all three fields. Writing ``enable`` = 1
  then applies the new format and enables the table in the same write.

Counters
--------

``HITS(s)`` and ``MISSES(s)`` are 32-bit counters that wrap, reset to 0. Each lookup taken by a port
counts once, in its slice, at its final S1 decision: a hit counts in ``HITS``, and an allocation or a
merge counts in ``MISSES``. Waiter replays, error lookups and passes of a parked lookup that park again
do not count. A read whose ``AR`` handshake is at or after the second ``clk`` edge after the end of that
S1 cycle includes the count.


Ports of erc_slice
==================

All slice ports are on ``clk``, except ``rst_n`` (asynchronous to the slice, synchronized inside it) and the
static test inputs. Request and fill fields are meaningful only with their valid.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - The ``clk`` domain's reset from the top's reset sequence, a ``ctrl_clk`` register.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As on the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The slice's four chains. ``scan_out`` is low until scan insertion.
   * - ``req0_valid``
     - in
     - 1
     - One request this cycle. The top sends one only with a request credit.
   * - ``req0_hash``
     - in
     - 29
     - Hash bits 31:3. Bits 7:0 are the set, bits 28:8 the way tag.
   * - ``req0_tag``
     - in
     - 8
     - The lookup's tag.
   * - ``req0_error``
     - in
     - 1
     - The table is disabled. Answer with one error beat and allocate nothing.
   * - ``req0_wide``
     - in
     - 1
     - 1 for 8-bit values, 0 for 4-bit.
   * - ``req0_length``
     - in
     - 2
     - Length code.
   * - ``req0_addr``
     - in
     - 43
     - Row byte address bits 47:5.
   * - ``req0_spare``
     - in
     - 1
     - Tied low by the top, unread by the slice.
   * - ``req0_credit``
     - out
     - 1
     - Registered pulse: one request left the port 0 input queue.
   * - ``req1_*``
     - in, out
     -
     - As ``req0_*``, without ``spare``.
   * - ``rsp_*``
     - in, out
     -
     - The response channel, as ``rsps_*`` on the top.
   * - ``miss_valid``
     - out
     - 1
     - Registered. One miss request, sent only with a miss credit.
   * - ``miss_addr``
     - out
     - 43
     - Row byte address bits 47:5.
   * - ``miss_beats``
     - out
     - 2
     - Beats of the row, 1 to 3.
   * - ``miss_credit``
     - in
     - 1
     - Pulse: the top freed one slot of this slice's miss queue.
   * - ``fill_valid``
     - in
     - 1
     - One R beat for this slice.
   * - ``fill_data``
     - in
     - 256
     - The beat's data.
   * - ``fill_error``
     - in
     - 1
     - ``RRESP`` was not OKAY on this beat.
   * - ``fill_credit``
     - out
     - 2
     - Registered: fill buffer slots freed this cycle, 0 to 3.
   * - ``flush_start``
     - in
     - 1
     - Pulse: sweep all tags now.
   * - ``idle``
     - out
     - 1
     - Registered. Input queues, S0 to S2, parking queue, miss-merge table and fill buffer are empty and
       no sweep runs.
   * - ``sweeping``
     - out
     - 1
     - Registered. A tag sweep runs, after reset or a flush. It is 1 while the slice is in reset.
   * - ``stat_hit``, ``stat_miss``
     - out
     - 1
     - Registered pulses for the top's counters.

The top and the slice keep these rules.

- The top starts with four request credits per port and slice, two miss credits per slice (the slice's
  count) and six fill credits per slice. Each credit counter restarts with its reset.
- The top sends a request or a fill beat only with a credit, so the slice has no ready on them and takes
  each one.
- The slice sends a miss request only with a miss credit. The request leaves the top's miss queue when
  its first burst is loaded into the AR register, and the top returns the credit as a pulse in the cycle
  after the request's last AR handshake.
- Every request, credit, miss, fill and status port of the slice meets a strip register in the top
  (``req*_spare`` aside, which is tied low). The response channel goes straight to the top's ports.
- The top sends ``flush_start`` only while the slice is idle.


Where requests meet
===================

Same key on both ports in one cycle
-----------------------------------

Both lookups go to one slice, one into each input queue. The slice's round robin decides which is issued
first, and that order is free.

- If the row is cached, both hit and both rows leave on the slice's channel in issue order.
- If it is not, the first allocates an entry and the second, when it reaches S1, sees the allocation and
  merges. One read is made. After the install both waiters replay, the allocating lookup first.
  ``MISSES(s)`` rises by two.
- If the table is disabled, each gets one error beat.

Lookups of different keys for one slice from both ports are ordered the same way.

Miss on a row in flight
-----------------------

A lookup that misses on a key with a busy entry merges if the entry has fewer than four waiters and has
not yet entered REPLAY, that is, before the entry's install write is issued or, for a row with an error
response, before the row is dropped. It then gets the row after the install, or one error beat.
Otherwise it parks, and it is retried at the next install write or freed entry in the slice. A lookup
that reaches S1 after the write hits. A row is never read twice while it is in flight.

Hit on a set being installed
----------------------------

An install holds the slice's S0 for three cycles (read, compute, write), and no lookup is issued in
them. A lookup issued before the install's read sees the old set and returns the row it hit, even if the
install evicts that row. A lookup issued after the write sees the new set. A lookup for another key of
the set misses and parks while the entry is busy, because a set has at most one busy entry.

Two rows of one slice in flight
-------------------------------

Two rows in flight in one slice are always in different sets. Their reads go out in allocation order
under the slice's ID, the fills return in that order, and the rows are installed in that order. The
order of the answers to their waiters is free.

Beats of different slices on R
------------------------------

Beats of different IDs may interleave at any beat, and each goes to the slice that ``RID`` names. Beats
of one ID keep their order. A beat for a slice with a full fill buffer holds ``m_axi_rready`` low for all
IDs until that slice's next install write or dropped error row frees slots.

Descriptor write
----------------

A lookup keeps the format and address of its router cycle (see Lookup ports) until it is answered. A
table's format and base can change only while the table is disabled.

- Disabling a table does not touch lookups already past the router. Later lookups for the table get one
  error beat each, and rows of the table stay cached.
- A table whose format or base is rewritten without a flush between disabling and enabling it can hit on
  rows cached under the old descriptor. Such a hit is sent in the lookup's own format, and only its
  element values are not specified.

Flush
-----

The ``CTRL`` write that starts a flush takes effect at the edge at which its ``BVALID`` rises. A port
can still take a lookup at that edge and at the next ``clk`` edge, and from then on both ports are
closed. ``lk*_ready`` rises again one ``clk`` cycle after ``STATUS.flush_busy`` clears, if
``CTRL.enable`` is 1 then. A write of ``CTRL`` with both bits set enables the ports and starts the
flush, so the ports open when it ends. A flush written while the slices sweep after reset sets
``STATUS.flush_busy`` and closes the ports at its write's edge, and waits for the sweep. A flush written
while ``STATUS.flush_busy`` is 1 is ignored, and the ``enable`` bit of that write still takes effect.
This includes a write that takes effect at the edge at which ``flush_busy`` clears.

- Every lookup taken before the ports close is answered with data read before the sweep. If its
  channel is held, its row can leave after ``flush_busy`` clears.
- Every row read from memory for those lookups is installed before the sweep, so no row read before the
  flush is installed after it.
- A lookup taken after the ports reopen finds all tags invalid.

Register read and write
-----------------------

Unless an ``rst_n`` reset comes between them, a read of a register returns the value of a write to it
if the read's ``AR`` handshake is at or after the edge at which the write's ``BVALID`` rises, and the
value before the write otherwise. A counter read
returns the count at one cycle and does not stop the counter.

Resets
------

The ``ctrl_clk`` domain enters reset at the second rising edge of ``ctrl_clk`` after ``ctrl_rst_n``
falls and leaves it at the second rising edge after the pin rises. Its synchronous resets act from
the edge after it enters reset up to and including the edge at which it leaves.

The ``clk`` domain, slices included, takes its reset through a sequence stepped by ``ctrl_clk``, so
that the AXI4-Lite port closes before any register behind it resets. Number the ``clk`` edges so that
``ctrl_clk`` rises at the even ones. If ``rst_n`` falls between ``clk`` edges k and k+1, let c be the
first ``ctrl_clk`` edge at or after ``clk`` edge k+3. If it rises between edges r and r+1, let d be the
first ``ctrl_clk`` edge at or after edge r+3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - What happens
   * - c
     - Last ``ctrl_clk`` edge at which ``AWREADY``, ``WREADY`` and ``ARREADY`` can be high. A transfer
       taken here is completed before the ``clk`` domain resets.
   * - c+2
     - ``AWREADY``, ``WREADY`` and ``ARREADY`` are low from this edge on.
   * - c+4
     - The ``clk`` domain enters reset. Its synchronous resets act from edge c+5.
   * - d+4
     - The ``clk`` domain leaves reset. Edge d+4 is the last at which its synchronous resets act.
   * - d+6
     - ``AWREADY``, ``WREADY`` and ``ARREADY`` can be high again from this edge on.

For example, ``rst_n`` falling between edges 345 and 346 gives c = 348, the readies low from 350 and
the ``clk`` resets acting from 353. Falling between 2160 and 2161 gives c = 2164, the readies low
from 2166 and the resets acting from 2169. Rising between 1000 and 1001 gives d = 1004, the last
reset edge 1008 and the readies high again from 1010.

While a domain is in reset, the handshake outputs of its ports are low, so no port takes a transfer.
``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are also low at every rising edge of their
clock at which their own reset pin (``rst_n`` for the first, ``ctrl_rst_n`` for the other two) is low,
from the fall of the pin on. The pin is asynchronous, so at the first such edge this holds only if the
pin fell at least the delay of its path to the port before it, which is at most one period of the
clock. ``m_axi_arvalid`` stays low after the pin rises until the ``clk`` domain has reset the AR
register. Transfers completed before a domain entered reset belong to the traffic
that the reset drops. The minimum reset length is given under Resets in the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome at the ports
   * - ``rst_n`` alone
     - ``m_axi_arvalid`` goes low with the pin. ``lk*_ready``, ``rsp*_valid`` and ``m_axi_rready`` go
       low when the ``clk`` domain enters reset. Lookups that were taken and not answered are never
       answered, and a row being sent stops without its last beat. The fabric's AXI4 port resets with
       ``rst_n``, so no read is outstanding across it and no beat from before it is delivered. All
       registers take their reset values, so all tables are disabled and ``CTRL.enable`` is 0. After the
       reset ``STATUS.initializing`` is 1 until the sweep ends.
   * - ``ctrl_rst_n``
       alone
     - ``BVALID`` and ``RVALID`` go low with the pin, the readies when the domain enters reset, and
       responses the port owed are lost. A write that it took is either applied whole or dropped, and no
       write appears that it did not take. Lookups, responses, AXI4 traffic, registers and tags are
       untouched.
   * - both
     - Both of the above. Everything resets.

The AXI4-Lite port does not reset with ``rst_n`` alone.

- A write whose address and data were both taken at or before edge c takes effect before the ``clk``
  domain resets, and a read taken by then returns the values before the reset. Every register then
  takes its reset value.
- A write whose address was taken by edge c and whose data is taken after the reset, or the reverse,
  takes effect after the reset.
- A response owed is still given, during the reset as well. ``BVALID`` and ``RVALID`` never fall before
  their handshake while ``ctrl_rst_n`` is high.

After either reset a port takes its first transfer when its ready rises. Lookups need ``CTRL.enable``
= 1 first. Lookups taken while the slices sweep wait in the input queues and are answered after the
sweep.


ECO revision: port 0 reserve
============================

The ECO revision adds one control bit. While it is set, every slice keeps the last two free entries
of its miss-merge table for lookups of port 0, and takes no lookup from its port 1 input queue while
two or fewer entries are free. The base revision has no such bit. Everything that this section does
not name is the same in both revisions.

Control bit
-----------

In the ECO revision ``CTRL`` has a third field.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 2
     - ``port0_reserve``
     - RW
     - 0
     - Keeps the last two free miss-merge entries of every slice for port 0.
   * - 31:3
     - reserved
     - RO
     - 0
     -

- The bit is a ``clk`` register, written over the register bus like the rest of ``CTRL``. It resets
  with ``rst_n`` and not with ``ctrl_rst_n``.
- Every ``CTRL`` write loads it from ``WDATA`` bit 2, as it loads ``enable`` from bit 0. A write that
  starts a flush or changes ``enable`` must therefore carry the value of bit 2 that software wants to
  keep. A write with ``WSTRB`` other than ``0xF`` is ignored, as before.
- The register drives ``req0_spare`` of all eight slices, and each slice samples it at every ``clk``
  edge. A write that takes effect at edge W (the edge at which its ``BVALID`` rises) governs every
  slice's decisions from the cycle that starts at edge W+1. The cycle that starts at edge W is still
  decided with the old value.
- In the ECO revision ``req0_spare`` is a level that is valid in every cycle, with or without
  ``req0_valid``.

Hold rule
---------

In this section cycle c of a slice runs from ``clk`` edge c to edge c+1. A miss-merge entry is busy
from the edge at the end of the S1 cycle in which a lookup allocates it, up to the edge at the end of
the S0 cycle that issues its last waiter. B(c) is the number of busy entries in cycle c, from 0 to 8.
E(c) is ``CTRL.port0_reserve`` as the slice sampled it at edge c.

Port 1 of the slice is held in cycle c when E(c) is 1 and B(c) is 6 or more. While port 1 is held:

- S0 does not issue the head of the port 1 input queue, whatever its kind (hit, miss or error
  lookup). For the arbiter, that queue is empty in that cycle. If port 0 has a lookup and the other
  conditions of S0 allow a port lookup, port 0 is issued, whatever the round-robin turn says.
- A port 1 lookup in S1 that would allocate an entry (rule 5 of the S1 decision) parks instead. This
  applies to a lookup that S0 issued from the port 1 queue in the cycle before, and to a released
  parked lookup of port 1. Such a lookup still hits, merges or parks by rules 1 to 4 as in the base
  revision, because none of them takes an entry.
- Nothing else changes. Port 0 lookups, waiter replays of either port, released parked lookups of
  either port and installs are issued and decided as in the base revision.

With the hold, rule 5 of the S1 decision reads: an entry is free, and the lookup is from port 0 or
port 1 is not held. Rule 6 (park) covers everything else. The lookup in S1 is decided on B(c) of its
own cycle, so an allocation at the end of the cycle before counts. In particular, a port 1 lookup
that S0 issues in the cycle in which S1 allocates the sixth entry parks in the next cycle.

The slice has no ready on its request inputs, so port 1's readiness shows as request credits. In a
cycle c in which the slice could issue a port lookup (no sweep, install, waiter replay or released
parked lookup takes S0, a row queue slot is free, and the parking room allows one), port 1 is issued
when its queue is not empty, port 1 is not held, and either port 0's queue is empty or the turn is
port 1's. The turn passes to port 1 with every port 0 issue and to port 0 with every port 1 issue, and
nothing else moves it, so a hold leaves it where port 0's last issue put it. ``req1_credit`` pulses in
cycle c+1 for each port 1 issue in cycle c. At the top, the router of port 1 can take a waiting lookup
for that slice in cycle c+3, and if the input stage was full, ``lk1_ready`` rises at edge c+4.

At the top, nothing else is new. A held slice keeps up to four port 1 lookups in its input queue. The
next port 1 lookup for that slice waits in the router, and, as under Lookup ports, it holds back every
later lookup of port 1, for every slice, until the held slice issues from its port 1 queue again. Port
0 is not affected.

Lookups of port 1 in flight
---------------------------

- A port 1 lookup in the slice's input queue waits there while port 1 is held, and its credit comes
  back only when it is issued.
- A port 1 lookup in S1 in the cycle in which port 1 becomes held is decided by the rule above: it
  hits, merges, or parks. It never waits in S1, and it is never lost: a parked lookup keeps its place
  in the parking queue and is answered like any other.
- A parked lookup of port 1 is released by the two events of the base revision, an install write and
  the issue of an entry's last waiter. If port 1 is still held and it would allocate, it parks again,
  unreleased, at the tail. Once an entry has been freed and port 1 is not held, it allocates at its
  next release.
- A lookup of port 1 that already waits on an entry, as its first waiter or by merging, is not
  affected. Its waiter replay is never held.

The hold cannot deadlock the slice:

- A lookup parks because of the hold only while at least six entries are busy. Each busy entry is
  freed without help from the ports, the parking queue or the hold: its miss request, fill, install
  and waiter replays come before every port and parked lookup in S0, and a waiter replay needs no
  parking room. The issue of its last waiter releases every parked lookup. So every lookup that parks
  on the hold is released again, and once the busy entries fall below six, or the bit is cleared, it
  allocates at its release.
- The hold on port 1's queue ends when the busy entries fall below six or the bit is cleared. The
  entries fall because of the first point.
- A port lookup still needs parking room for itself and for the lookup in S1, so a lookup that parks
  on the hold never overflows the parking queue.
- A held port 1 never delays port 0 in S0.

As in the base revision, progress depends on the AXI4 fabric returning fills and on the consumers
taking the response channels. The hold adds no fairness for port 1. While port 0 keeps six or more
entries of a slice busy, port 1 lookups for that slice, and through the router all later port 1
lookups, can wait without bound.

Writing the bit while lookups are in flight
-------------------------------------------

- Setting the bit takes nothing back. Entries that port 1 already holds stay busy until their last
  waiter. If six or more entries are busy at edge W+1, port 1 is held from that cycle on, even if port
  1 lookups own those entries. Lookups already parked are decided by the rule at their next release.
- Clearing the bit lets port 1 issue again from the cycle that starts at edge W+1. A port 1 lookup
  that parked on the hold stays parked until the next install write or freed entry. Because it parked
  while six or more entries were busy, that event comes.
- A flush leaves the bit as it is. Reset of the ``clk`` domain clears it.

Counters count each lookup once at its final decision, as in the base revision, so a park on the hold
counts nothing.
