=============
Design review
=============

The architecture was reviewed before any design work by reviewers who had not written it. They worked
concrete cases through it and recomputed its budgets, and each finding below is a case that failed. The
specification holds the fixes. The last column names the bench run or flow run that shows each case. None
of these runs has been made yet, and runs/ records each one when it is.

Findings on the architecture
============================

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With 64-byte rows (96-byte stride) and a 4 KB-aligned base, row 42 starts at ``0xFC0`` and its
       third beat is at ``0x1000``. One INCR burst would cross 4 KB, which AXI4 forbids.
     - high
     - The AXI4 manager reads such a row as two bursts under the slice's ID, and the slice counts beats
       per row instead of using RLAST.
     - ``dr1_4kb``: rows on both sides of 4 KB boundaries for each row length. The bench's subordinate fails
       any burst that crosses 4 KB.
   * - DR-2
     - Four lookups wait on hot row K in slice 5 and a fifth can neither merge nor allocate. Replayed from
       S0 ahead of the ports, it returns no credit, so both ports stop for all slices until K returns.
     - high
     - Such a lookup is parked and released only by an install or a freed entry, so the ports keep S0.
     - ``dr2_hot_row``: more lookups on one row in flight than its waiter list holds, mixed with hits in
       the same and other slices.
   * - DR-3
     - ``rsp3_ready`` is held low, slice 3's row buffers stay full of rows waiting for the channel, and its
       next R beat blocks the shared R skid. All fills stop, and the block deadlocks if channel 3's
       consumer waits for another slice.
     - high
     - The fill buffer slots are freed when the install's write is issued, and waiters re-enter S0 as
       lookups. Taking fills does not wait on a response channel.
     - ``dr3_held_channel``: one channel held low for a long time while the others take hits and misses.
   * - DR-4
     - ``rst_n`` alone while slice 2 has two bursts outstanding. After release the fabric delivers the old
       beats, which slice 2 installs as the rows of its new misses.
     - high
     - ``rst_n`` is the AXI4 interface's ARESETn, and the fabric's port must reset with it.
     - ``dr4_reset_outstanding``: the bench's subordinate resets with ``rst_n``, and no beat from before
       the reset may arrive.
   * - DR-5
     - ``rst_n`` falls inside a cycle while ``lk0_ready`` is high. The lookup transfers at the edge where
       the input register takes its reset, and it is never answered.
     - high
     - Every handshake output is gated with its domain's synchronized reset. The AXI4-Lite port takes
       nothing while either domain is in reset. The descriptors live in the ``clk`` domain.
     - ``dr5_reset_phases``: each reset alone and both, at several phases, with all input valids high.
   * - DR-6
     - Key K allocates an entry under table 3's old descriptor, the table is rewritten and flushed, and a
       later lookup merges into the entry and gets the old row, which is then installed.
     - medium
     - Descriptors change only while their table is disabled, a disabled table allocates nothing, and a
       flush drains all accepted lookups before it sweeps (DR-13).
     - ``dr6_flush``: disable, flush and re-enable with a new base and format while misses are out.
   * - DR-7
     - At 10 lanes a 64-element row takes seven beats, the last with four elements, and nothing marks the
       empty lanes. The block delivers 73 elements per cycle, not 80.
     - medium
     - Each channel carries ``keep``. Throughput is stated as channel beat occupancy, with ceil(64 /
       ``LANES``) beats per row.
     - ``dr7_keep`` checks ``keep`` on every beat, and ``workload`` measures occupancy. At 8 lanes all
       rows fill their last beat, so a partial beat appears only if the lane count changes.
   * - DR-8
     - Four waiters served from a row buffer need row queue writes right after the install, while hits
       issued just after it reach S2 in the same cycles. One of them loses its row.
     - medium
     - Waiters re-enter S0, so all row queue writes come from S2.
     - ``dr8_install_waiters``: a miss with four waiters installs while hits stream in the same slice.
   * - DR-9
     - 6,300 to 7,800 flops, reset gating and hold buffers on 828 SRAM inputs need 3,900 to 4,600
       um\ :sup:`2`, not 3,400. A 120 x 190 um slice would start at 54 to 57%.
     - medium
     - The planning figure became 4,300 um\ :sup:`2` (slice 124.5 x 197 um, die 1,104 x 221 um). Only
       control state has a reset, and the SRAM clocks arrive early so their inputs need no hold buffers.
     - First synthesis sets the outline at 52%. The slice trial placement and the floorplan check hold
       it, and the hold buffers at the SRAM inputs are counted after the clock tree.
   * - DR-10
     - The top tree balanced to the slices' clock pins, so slice registers clock 85 to 150 ps (fast
       corner) after the strip registers that feed them. About 4,000 crossing bits need 7 to 12 hold
       buffers each.
     - medium
     - The top tree treats each slice pin as a sink with the slice's own insertion delay, and a slice's
       strip registers hang on its branch.
     - Flat timing across the hierarchy at both corners, and the top's hold buffer count after the clock
       tree.
   * - DR-11
     - Descriptors on ``ctrl_clk`` are read every cycle by the ``clk`` routers across trees of different
       length. Hold misses by 135 to 340 ps on about 100 endpoints at the fast corner.
     - medium
     - Descriptors and the control word are ``clk`` flops written by a strobe. ``ctrl_clk`` serves only
       the west strip, matched to ``clk`` within 30 ps at the register bus.
     - Flat timing of the register bus paths at both corners, with the skew between the trees.
   * - DR-12
     - The lanes, the response register and skid, hold padding and reset gates need about 1,285
       um\ :sup:`2` of a 22 x 84 um east channel that also carries the pin escapes of two SRAMs.
     - medium
     - S3, the lanes and the row queue move to the south centre beside the rotator. Only the response
       register and skid stay under the response pins.
     - The slice trial placement with its density map, and the floorplan check.

Findings on later changes
=========================

The design work changed the architecture, and the changes were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-13
     - A flush waited only for the miss entries. A lookup still in an input queue or parked reached S1
       after the sweep, read its row under the old descriptor and installed it after the flush.
     - high
     - The flush closes the ports and waits until all accepted lookups are through the routers, the
       distribution, the input queues, the parking queue and the miss-merge table before it sweeps.
     - ``dr6_flush``, with lookups in the distribution, the input queues and the parking queue when the
       flush is written.
   * - DR-14
     - Keys A and B of one set miss together, and B's install evicts A while A's waiters are still
       replaying. A's remaining waiters miss and read A again, and a hot pair of keys can keep doing this
       to each other.
     - medium
     - One busy entry per set. A lookup for another key of the set parks until the entry is free, so waiters
       always hit.
     - ``dr8_install_waiters``, with a second key of the set missing while the first row is in flight.
   * - DR-15
     - The synchronizer's asynchronous assertion reached synchronous resets and handshake gates at any
       point in the cycle. Some control flops took the reset at an edge and others did not, and a
       handshake output could change inside its receiver's setup window.
     - high
     - The synchronizer samples assertion too, and no flop has an asynchronous clear. The handshake gates
       take flop outputs only, so they change at clock edges.
     - ``dr5_reset_phases``, and the four-state simulation in which no control output is unknown after
       reset.
   * - DR-16
     - v = 2, scale ``0x7F00`` (2\ :sup:`127`) and bias ``0xFF00``. A product held in FP32 overflows to
       infinity, but the exact result is 2\ :sup:`127`.
     - medium
     - The product keeps an extended exponent, and overflow is decided after the final rounding.
     - The dequantize lane's unit bench and the reference model, which must give ``0x7F000000``.

Changes to the architecture
===========================

- **Install writes.** The architecture rewrote the whole set on each install, with the survivors
  compacted, because the macros have no write mask. We write only the banks of the new row, plus the
  whole tag and metadata words. Survivors never move in the ring packing, and each bank is its own macro
  with its own write enable, so no bank outside the new row changes.
- **Fill buffer.** Two row buffers of three beats became six beat slots used as a ring, with one fill
  credit per beat. A row takes only the slots it needs.
- **Miss requests.** Each slice now sends a miss request only with a credit for a slot in its two-entry
  miss queue at the top, so the south strip does not have to hold or drop a request.
- **Waiters.** Because of DR-14 a waiter always hits, and the architecture's rule for a waiter whose row
  was evicted is gone.
