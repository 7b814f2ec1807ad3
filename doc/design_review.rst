=============
Design review
=============

The architecture was reviewed before any design work by reviewers who had not written it. They worked
concrete cases through it and recomputed its budgets, and each finding below is a case that failed. The
specification holds the fixes. The last column names the run that shows each case. A bare run name
such as ``hot_row`` is a run of the top-level testbench. Its twelve runs (``workload``, ``latency``,
``formats``, ``hot_row``, ``held_channel``, ``reset_axi``, ``reset_phases``, ``reset_transfers``,
``flush``, ``errors``, and ``random`` with seeds 1 and 2) all pass on the current RTL at six lanes. The
flow runs named in the table have not been made yet unless a figure is given.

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
     - ``formats`` reads rows on both sides of 4 KB boundaries in all eight row formats. The
       testbench's memory model fails any burst that crosses 4 KB.
   * - DR-2
     - Four lookups wait on hot row K in slice 5 and a fifth can neither merge nor allocate. Replayed from
       S0 ahead of the ports, it returns no credit, so both ports stop for all slices until K returns.
     - high
     - Such a lookup is parked and released only by an install or a freed entry, so the ports keep S0.
     - ``hot_row`` sends six lookups of one row held out for 400 cycles, among hits in the same and
       other slices, and fails if the hits wait for the fill. It then sends twelve lookups of one row,
       more than the waiter list and the parking queue hold.
   * - DR-3
     - ``rsp3_ready`` is held low, slice 3's row buffers stay full of rows waiting for the channel, and its
       next R beat blocks the shared R skid. All fills stop, and the block deadlocks if channel 3's
       consumer waits for another slice.
     - high
     - The fill buffer slots are freed when the install's write is issued, and waiters re-enter S0 as
       lookups. Taking fills does not wait on a response channel.
     - ``held_channel`` holds channel 3 low with misses and hits for slice 3 inside while the other
       channels take traffic, and fails unless slice 3's fills are taken. It then releases sixteen
       three-beat rows for two slices at once, and ``RREADY`` must fall.
   * - DR-4
     - ``rst_n`` alone while slice 2 has two bursts outstanding. After release the fabric delivers the old
       beats, which slice 2 installs as the rows of its new misses.
     - high
     - ``rst_n`` is the AXI4 interface's ARESETn, and the fabric's port must reset with it.
     - ``reset_axi`` asserts ``rst_n`` alone with reads outstanding and an AR waiting. The memory
       model resets with ``rst_n``, and every burst and answer after the reset is checked.
   * - DR-5
     - ``rst_n`` falls inside a cycle while ``lk0_ready`` is high. The lookup transfers at the edge where
       the input register takes its reset, and it is never answered.
     - high
     - Every handshake output is gated with its domain's synchronized reset. The AXI4-Lite readies
       close two ``ctrl_clk`` edges before the ``clk`` domain enters reset and open after it has left
       (DR-26). The descriptors live in the ``clk`` domain.
     - ``reset_phases``: each reset alone and both, at eight phases, with every input valid high. A
       handshake at an edge where the logic behind it is in reset fails the run. ``reset_transfers``
       resets in each cycle of a register transfer between the clocks.
   * - DR-6
     - Key K allocates an entry under table 3's old descriptor, the table is rewritten and flushed, and a
       later lookup merges into the entry and gets the old row, which is then installed.
     - medium
     - Descriptors change only while their table is disabled, a disabled table allocates nothing, and a
       flush drains all accepted lookups before it sweeps (DR-13).
     - ``flush`` disables table 3, moves it to a new base and format and flushes while its misses are
       out, and fails on any error beat or wrong row.
   * - DR-7
     - At 10 lanes a 64-element row takes seven beats, the last with four elements, and nothing marks the
       empty lanes. The block delivers 73 elements per cycle, not 80.
     - medium
     - Each channel carries ``keep``. Throughput is stated as channel beat occupancy, with ceil(64 /
       ``LANES``) beats per row.
     - Every run checks ``keep`` on every beat. At six lanes the 16-, 32-, 64- and 128-element rows end
       in a partial beat, and ``formats`` reads all of them. ``workload`` measures occupancy with
       64-element rows of 11 beats.
   * - DR-8
     - Four waiters served from a row buffer need row queue writes right after the install, while hits
       issued just after it reach S2 in the same cycles. One of them loses its row.
     - medium
     - Waiters re-enter S0, so all row queue writes come from S2.
     - ``hot_row`` installs a row with four waiters while 80 hits stream into the same slice.
   * - DR-9
     - 6,300 to 7,800 flops, reset gating and hold buffers on 828 SRAM inputs need 3,900 to 4,600
       um\ :sup:`2`, not 3,400. A 120 x 190 um slice would start at 54 to 57%.
     - medium
     - The planning figure became 4,300 um\ :sup:`2` (slice 124.5 x 197 um, die 1,104 x 221 um). Only
       control state has a reset, and the SRAM clocks arrive early so their inputs need no hold buffers.
     - First synthesis: 38,683 cells per slice at six lanes. The slice floorplan derives the outline
       from the synthesized area at 52%. Placement and the hold buffer count after the clock tree have
       not been reported yet.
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

DR-13 to DR-16 came from a second reading of the plan, before the RTL. DR-17 was found
by the Murphi models of the miss-merge path (Model checking of the miss-merge path).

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
     - ``flush`` writes a flush under random traffic, checks that no lookup is taken while
       ``flush_busy`` is set, and fetches every row cached before the flush exactly once after it.
       ``random`` flushes under traffic too.
   * - DR-14
     - Keys A and B of one set miss together, and B's install evicts A while A's waiters are still
       replaying. A's remaining waiters miss and read A again, and a hot pair of keys can keep doing this
       to each other.
     - medium
     - One busy entry per set. A lookup for another key of the set parks until the entry is free, so waiters
       always hit.
     - ``hot_row`` sends many keys of mixed row lengths to one set, and then five keys of four-word rows
       to another, so that every install evicts.
   * - DR-15
     - The synchronizer's asynchronous assertion reached synchronous resets and handshake gates at any
       point in the cycle. Some control flops took the reset at an edge and others did not, and a
       handshake output could change inside its receiver's setup window.
     - high
     - The synchronizer samples assertion too, and no flop has an asynchronous clear. The handshake gates
       take flop outputs, so they change at clock edges, except that the AXI valids are also gated by
       their reset pins (DR-27), whose receivers reset with the same pins.
     - ``reset_phases``, and the slice control's four-state simulation, in which no control output is
       unknown after reset. The top's four-state simulation is not written yet.
   * - DR-16
     - v = 2, scale ``0x7F00`` (2\ :sup:`127`) and bias ``0xFF00``. A product held in FP32 overflows to
       infinity, but the exact result is 2\ :sup:`127`.
     - medium
     - The product keeps an extended exponent, and overflow is decided after the final rounding.
     - The dequantize lane's unit bench and the reference model, which must give ``0x7F000000``.
       ``formats`` reads a row with this scale and bias through the whole block.
   * - DR-17
     - The issue condition asked parking room of every lookup. Key B's fill is held, one B lookup
       allocates, three merge and four park on the full waiter list. When the fill returns and B is
       installed, B's waiters need a parking slot to replay, the parked lookups need one to leave, and
       B's entry is freed only after its waiters, so nothing is issued again. Both Murphi models
       reach this state.
     - high
     - Only port lookups need parking room. A released parked lookup reuses the slot it leaves, and a
       waiter replay always hits, so neither waits for room.
     - ``make model``, where the variants with the old condition (pipeline 2, messages 2) must fail.
       ``hot_row`` sends more lookups of one held row than the waiter list and the parking queue hold.
   * - DR-18
     - The top's trees after routing: ``ctrl_clk`` reached ``u_control``'s descriptor registers 275 ps
       before ``clk`` at the fast corner (r27), against DR-11's 30 ps, and hold on the 324 register bus
       endpoints missed by 109 ps. Each hold buffer would break the single-cycle setup of the same
       paths, which run from the west strip up to 830 um into the north strip.
     - medium
     - The write address and data registers reach ``clk`` registers only through the write strobe,
       which is low in the first ``clk`` cycle after each ``ctrl_clk`` edge. They are timed over two
       ``clk`` cycles, with the hold check at the launching edge, so their hold can be padded. The
       write request and the read paths stay single-cycle. DR-11's 30 ps match is not met.
     - ``make formal-bus`` (SymbiYosys) proves that no ``clk`` register's state depends on what those
       registers hold in the first cycle; its fault target fails. r29 at global route: ``u_control``'s
       worst hold at FF is -10.2 ps on 16 endpoints (r27 routed: -109.0 ps on 324).
   * - DR-19
     - The plan put the slice's SRAM clocks 60 ps ahead of the registers, within 15 ps, without deriving
       the window from the slacks at the SRAM pins. On r26's layout a lead of 45 ps, inside that
       window, leaves the hold from ``u_install``'s ``tag_write_data`` into ``u_tag_ram`` at FF between
       +0.4 and -7.0 ps (15.6 ps at its lead of 76.0 ps), below the flow's 5 ps margin. r26's tree
       stage reported ``u_meta_ram`` at 79.8 ps, outside the window, with every SRAM path met.
     - low
     - The lead is derived from the worst setup and hold at every SRAM's pins at both corners, and must
       be 62 to 118 ps on the extracted layout (specification, SRAM clock).
     - r26 read with ``flow/sram_paths.tcl`` at SS and FF: leads 63.7 to 88.4 ps, all inside.

Findings on the top's placement regions
=======================================

The regions of the top's units, the split of the AXI4 pins and the copy of ``clk``'s trunk for
``ctrl_clk`` (specification, Floorplan and Clocks) were read by a reviewer who had only the
requirements and the revised plan, before r30 was run. The reviewer worked from the plan's planning
figures (124.5 um slices), so box sizes in the findings are about 4% smaller than the flow's.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - Made exclusive, the boxes leave no room for the cells that must share the strips with them: the
       south boxes cover 11.5 of the 12 um strip, and slices 3 and 4's south strip registers (616
       flops, 224 um\ :sup:`2`) lie under them. The read manager's box then holds 0.35 to 0.36 of its
       area once those registers are counted.
     - high if exclusive
     - The installed placer and legalizer keep other cells out of a box whatever its type, and r30's
       first placement left 1,700 repair buffers, router and control cells unplaced (DPL-0036). The
       centre slices' south strip registers are members of the boxes they lie in, each box stays
       under the density of 0.40, and before each legalization every cell that a later step put in a
       box joins its region.
     - r30 placement (``reports/regions.txt``, the placed picture in colour).
   * - DR-21
     - The control box spans four clock columns, so the AXI4-Lite flops could spread 136 um west and
       272 um east of the region root that ``ctrl_clk``'s copy of the trunk ends at, arriving 70 to 140
       ps late, which delay buffers on ``ctrl_clk`` cannot take back.
     - medium
     - The subordinate and its reset synchronizer have a box of their own in one clock column (the
       east half of slice 2's column, next to the control box).
     - r30 tree stage: ``ctrl_clk``'s mean against ``clk``'s at SS, and at SS and FF on the routed run.
   * - DR-22
     - ``clk`` and ``ctrl_clk`` enter on separate pins, so the 5% derates act on their whole insertion
       (about 25 ps at FF). With the 30 ps match the single-cycle register bus paths (write request,
       read address, read data) need about 60 ps of hold at FF against 30 to 40 ps of clock to output.
       The copy's buffers also drive one branch where ``clk``'s drive two at each split.
     - medium
     - Hold repair pads every register bus path, which has over 500 ps of setup slack; the copy's
       residual difference is taken by ``ctrl_clk``'s delay buffers at SS.
     - r30 at global route: worst hold at FF into ``u_control`` and the number of hold cells there.
   * - DR-23
     - The hit and miss counters sit in the control box, so a status register above slice 0 reaches
       its counter over up to 680 um of wire and then an increment: about 960 ps against 915 ps.
     - medium
     - Confirmed by r30, whose control box held the counters: the worst endpoint of its tree stage was
       the clock gate enable of slice 2's hit counter (-332.5 ps). The control registers are left to
       the placer again (r30c), which places the counters near their status registers.
     - r30 tree stage (``runs/r30.rst``); r30c at global route.
   * - DR-24
     - ``m_axi_arvalid`` and ``m_axi_rready`` pass the reset gate at the centre, and an AR group spread
       over 140 um leaves them about 40 ps of the output budget at its far end.
     - low
     - The four handshake pins sit within 12 um of the centre channel.
     - r30 floorplan log (pin constraints); port slack at global route.
   * - DR-25
     - The plan named the core reset synchronizer's fan-out as the slices' reset pins too, but the
       slices synchronize their reset themselves.
     - low
     - The reset box's reason is the top's own registers in both strips. The slices take the reset
       sequence's register (DR-26).
     - Documentation only.
   * - DR-26
     - ``rst_n`` falls between ``clk`` edges 345 and 346 while a write of ``DESC_BASE_LO(5)`` and a read
       of ``CTRL`` are offered. The readies were gated by a ``ctrl_clk`` flop sampling the ``clk``
       domain's synchronized reset, so they were still high at ``ctrl_clk`` edge 348, where the ``clk``
       registers already took their reset. The write was dropped with ``BRESP`` OKAY and the read
       returned reset values. No registered gate can close the port before a reset that acts at the
       third edge after the pin.
     - high
     - The ``clk`` domain, slices included, takes its reset through three ``ctrl_clk`` flops after the
       pin's synchronizer (``erc_reset_sequence``). The readies close at c+2 and the domain enters
       reset at c+4, so a write taken at c reaches its register first; they reopen at d+6, after the
       domain leaves reset at d+4 (interface specification, Resets).
     - ``reset_transfers``: a write of ``DESC_BASE_LO(5)`` and a read of ``CTRL`` offered through six
       minimum-length ``rst_n`` resets at both parities of k+3, with the handshake edge, the read value
       and the register checked. In every run: no ``AW``, ``W`` or ``AR`` handshake at an edge at which
       the ``clk`` domain's reset acts, and the readies low from c+2 to d+4.
   * - DR-27
     - An AR waits with ``ARREADY`` low when ``rst_n`` falls. ``ARVALID``, gated by the synchronized
       reset alone, stayed high at the two edges after the fall while ARESETn was low, against the AXI
       reset rule. ``BVALID`` and ``RVALID`` did the same after ``ctrl_rst_n``.
     - medium
     - The three valids are also ANDed with their reset pins. The handshakes inside use the valids
       without the pin, so no register samples a pin outside a synchronizer.
     - Monitors in every bench run: each valid is low at every edge at which its pin is low.
       ``reset_axi`` holds ``BREADY`` or ``RREADY`` low with a response owed when ``ctrl_rst_n`` falls.
   * - DR-28
     - A reset of exactly eight ``clk`` cycles, with an AR waiting, whose fall the synchronizer's first
       stage takes one edge late: the ``clk`` domain entered reset one edge after the pin rose, and the
       AR showed on ``ARVALID`` at that edge. A longer wire to the synchronizer than to the pin's gate
       does the same.
     - high
     - ``ARVALID`` is also gated by the pin's synchronizer, which stays low until two edges after the
       rise, past the domain's entry into reset with an edge to spare (plan, Minimum length).
     - Worked edge by edge and in a scratch harness of the reset logic with a late first sample. The
       bench's zero-delay RTL cannot take a sample late, so no bench run shows it.
   * - DR-29
     - The pin-to-valid gates of DR-27 cannot make a valid low at the first edge after an asynchronous
       fall just before it, and the constraint first given (one period less the output delay, 536 ps
       for ``rst_n``) is about the wire alone from the west pin to ``m_axi_arvalid`` at the centre.
     - medium
     - The specification bounds the first edge by the path's delay, and the path from the pin to the
       port gets one period of its clock. The receiver resets with the same pin.
     - Top sign-off slack on the two path groups (not yet routed).
   * - DR-30
     - The reset sequence's register drives the synchronizers of slices up to about 900 um away in one
       ``clk`` cycle, and a slice's timing view has no hold arc on ``rst_n``, so the top's timing does
       not check that path's hold.
     - medium
     - The top times the path for setup (about 100 ps to spare by the budget, after the slice's own
       150 ps); its hold is read in flat timing. A miss would move one slice's reset by an edge, inside the readies' closed window.
     - Top sign-off slack and ``make flat-timing`` on the next routed top.
   * - DR-31
     - The integration notes asked for ``ctrl_clk`` aligned with every second ``clk`` edge at the pins
       with no figure, and the SDC timed both clocks from 0 with the jitter uncertainty only, while
       same-edge paths run both ways between them (the register bus into the write strobe among them).
     - medium
     - The block is timed for up to 25 ps between the two at the pins, at SS and FF and in both
       modes, added to the uncertainty of every path between the clocks (60 ps setup, 33 ps hold).
     - Top sign-off hold at FF between the clocks.

Changes to the architecture
===========================

- **Reset sequence.** The ``clk`` domain took its reset from the pin through each level's synchronizer.
  It now takes it through three ``ctrl_clk`` flops after the pin's synchronizer, so that the AXI4-Lite
  port closes before any register behind it resets (DR-26). The domain's resets act five or six
  ``clk`` edges later than before, and the AXI valids are also gated by their pins (DR-27, DR-28).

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
- **Lanes.** The slice has six lanes, not the eight planned, after the first synthesis. A 64-element row
  takes 11 beats, and rows of 16, 32, 64 and 128 elements end in a partial beat.
- **Error rows.** A row with an error response is dropped without an SRAM access, outside the install
  sequence, and its waiters replay as error lookups.
