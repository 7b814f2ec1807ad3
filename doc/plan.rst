=========================
Euanthe-ERC specification
=========================

Euanthe-ERC is an embedding row cache with in-line dequantization. It sits between an inference
accelerator's lookup engine and one HBM stack. It takes row lookups on two ports, finds each row in one
of eight slices, converts the row's 4- or 8-bit values to FP32 with the row's BF16 scale and bias, and
streams the elements to the pooling adders on one response channel per slice. Misses are read over a
256-bit AXI4 read manager, and software programs the block over AXI4-Lite.

We build it in ASAP7 for 850 MHz as two levels: the top ``erc_top`` and eight copies of the hardened
slice ``erc_slice``. The ports, the register map and the outcome of colliding requests are given in the
interface specification. This document gives the structure, the formats and the budgets behind them.


Units
=====

The top holds everything that all slices share.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Unit
     - Place
     - Work
   * - Lookup input stage
     - north centre
     - Two-entry skid per port, so that ``lk*_ready`` comes from a register.
   * - Router
     - north centre
     - One per port. Hash, descriptor read, row address, request credits per slice.
   * - Request distribution
     - north strip
     - Per port, a strip register above each slice that drives the slice's request input.
   * - Control registers
     - north strip
     - Control word, sixteen table descriptors, status, hit and miss counters, flush sequencing.
       All are ``clk`` flops.
   * - AXI4-Lite subordinate
     - west strip
     - Runs on ``ctrl_clk`` and writes the control registers over the register bus.
   * - Reset synchronizers
     - west strip
     - One per clock domain.
   * - Miss arbiter and AXI4 manager
     - south centre
     - A two-entry miss queue per slice, round-robin arbiter, 4 KB split, AR register, R skid.
   * - Fill bus
     - south strip
     - Centre register, then a strip register per slice, so all slices see the same latency.

A slice holds six 256x128 single-port SRAMs (``fakeram_256x128``) and the logic around them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Work
   * - Input queues
     - One per port, four entries each, equal to the router's credits.
   * - S0 arbiter
     - Picks one operation per cycle and drives the address, enable and write of all six SRAMs.
   * - Tag lookup
     - Compares the set's four ways against the lookup in S1.
   * - Miss-merge table
     - Eight entries, each with up to four waiters.
   * - Parking queue
     - Four lookups that could neither hit, merge nor allocate.
   * - Fill buffer
     - Six 256-bit beat slots used as a ring.
   * - Fill packer
     - Builds the new tag and metadata words and sends each row word to its bank.
   * - Tag sweep
     - Writes all 256 tag words invalid after reset and on a flush.
   * - Rotator
     - Aligns the hit row to word 0 in S2.
   * - Row queue
     - Four rows of values with their scale, bias and format.
   * - Element select
     - Picks the next beat's elements in S3.
   * - Dequantize lanes
     - ``LANES`` lanes, three stages each.
   * - Response register
     - With a two-entry skid, so that ``rsp_ready`` goes only into flops.

``LANES`` is set in the package ``erc_pkg`` and is 6. The design supports 6 to 10 lanes, and throughput
follows the lane count. We planned eight and chose the count after the first synthesis of the slice
(``flow/synth.tcl``, Yosys with the ASAP7 SS libraries), which gave these cell counts per slice.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``LANES``
     - Slice cells
   * - 6
     - 38,683
   * - 8
     - 43,393
   * - 10
     - 47,423

All three are above the estimate of 28,000 cells per slice, so we took six, the count nearest it.

The estimates of 28,000 cells per slice and 14,000 at the top are replaced by the counts of the netlists
at ``LANES`` = 6 that the signed-off slice (run r26) and the top (run r27) were built from. Synthesized
counts come from Yosys's statistics (``reports/synth_stat.json`` and ``reports/cell_counts.txt`` of each
level's flow build) and routed counts from the flow's cell report after detailed routing. Taps and
fillers are not counted.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Level
     - First estimate
     - Corrected estimate, synthesized
     - Routed
   * - slice
     - 28,000
     - 38,695 cells (5,368 um\ :sup:`2`) and 6 SRAMs, r26
     - 41,838 cells, r26
   * - top
     - 14,000
     - 25,753 cells (3,686 um\ :sup:`2`) and 8 slices, r27
     - 35,555 cells, r27

The slice is split into a control part (``erc_slice_control``) and a datapath (``erc_slice_datapath``).
Control owns S0, the S1 decision, the miss-merge table, parking, the fill buffer, install, sweep, credits,
the slice's status outputs and the inputs of all six SRAMs. The datapath owns the capture of the read data at the
end of S1, S2 to S3, the lanes and the response register. The signals between them are fixed.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Signal
     - Direction
     - Meaning
   * - ``s1_capture``
     - control to datapath
     - S1 holds a lookup this cycle (a control flop, not the hit decision). The datapath registers
       ``s1_bank_data`` and ``s1_meta_word`` at the end of the cycle.
   * - ``s1_bank_data[511:0]``
     - SRAMs to datapath
     - Bank b's read data in bits ``[128b+127:128b]``, straight from the macros.
   * - ``s1_meta_word[127:0]``
     - SRAM to datapath
     - The metadata word, straight from the macro.
   * - ``s2_write``
     - control to datapath
     - Registered at the end of S1. Write one row (a hit or an error row) into the row queue this
       cycle from the data captured at the end of the previous cycle.
   * - ``s2_error``
     - control to datapath
     - The row is an error row.
   * - ``s2_start[1:0]``, ``s2_way[1:0]``
     - control to datapath
     - The hit way's start word and way slot (selects scale and bias).
   * - ``s2_wide``, ``s2_length[1:0]``
     - control to datapath
     - The row's format.
   * - ``s2_tag[7:0]``, ``s2_port``
     - control to datapath
     - The lookup's tag and port.
   * - ``row_done``
     - datapath to control
     - Registered pulse: one row queue slot is free (its last beat left S3).

Control keeps the count of free row queue slots. It starts at four, falls by one at each issue, and rises
by one when S2 writes nothing for an issued lookup and on each ``row_done``.

Each lane is an ``erc_dequant_lane`` without reset: inputs ``clk``, ``advance``, ``value[7:0]``,
``scale[15:0]``, ``bias[15:0]`` and output ``result[31:0]``. It has three register stages (D1 to D3)
that load only when ``advance`` is 1, so ``result`` is the element for the inputs presented three
advancing edges earlier. A 4-bit value arrives zero-extended.


Top level pipeline
==================

Edges are numbered from the edge at which a lookup port accepts a request (E0).

- **Input stage (E0).** The lookup enters a two-entry skid. ``lk*_ready`` is a register, and it is low
  while ``CTRL.enable`` is 0, while a flush runs, and while the skid is full. It follows the first two
  one cycle late, because the control registers feed the ready register.
- **Router (E1).** The router takes the head of the skid, hashes the key, reads the table descriptor,
  computes the row address and checks the request credit of the target slice. It loads its output
  register at E1. A lookup carries its table format and row address from here on, so a later descriptor
  write does not change it. A lookup for a disabled table is still sent, marked as an error. A lookup
  whose slice has no credit waits in the skid and holds the port (head of line).
- **Distribution (E2, E3).** Each router register is broadcast east and west to one north strip register
  above each slice (E2), which drives that slice's request input. The slice writes its input queue at
  E3. Request credits (four per port and slice) come back through the slice's credit flop and a strip
  register.
- **Miss path.** A slice's miss request (row address and beat count) passes a south strip register into
  that slice's two-entry miss queue at the south centre. A round-robin arbiter picks a queue and loads
  the AR register. A row that crosses a 4 KB boundary is sent as two bursts under the slice's ID, the
  first up to the boundary and the second straight after it. A request leaves its queue when its first
  burst is loaded into the AR register. The slice's miss credit is a registered pulse in the cycle after
  the row's last AR handshake, and it reaches the slice through the south strip register.
- **Fill path.** ``m_axi_rready`` comes from a register. R beats land in a two-entry skid at the south
  centre and travel on the fill bus (centre register, then a south strip register per slice) to the
  slice that ``m_axi_rid`` names. A beat leaves the skid only when that slice has a fill credit. The top
  starts with six credits per slice, one per beat slot, and the slice returns them through the south
  strip register.
- **Status.** Each slice's ``flush_start``, ``idle``, ``sweeping``, ``stat_hit`` and ``stat_miss`` pass a
  north strip register, so the control logic sees each of them one cycle after the slice's own
  register.
- **Register bus.** The AXI4-Lite subordinate among the control registers writes a control register with a strobe
  one ``clk`` cycle long. For reads, a ``clk`` register loads the word at the read address every cycle,
  and the subordinate takes it one ``ctrl_clk`` cycle after the address. Both are timed as synchronous
  paths, because ``ctrl_clk`` is ``clk`` divided by two from the same source. The strobe is high only in
  the second ``clk`` cycle of the ``ctrl_clk`` cycle that launched the write's address and data, so
  those two registers are timed into ``clk`` registers over two ``clk`` cycles, with the hold check at
  the launching edge (a multicycle path in ``flow/sdc/erc_top.func.sdc``). ``make formal-bus`` proves
  on the RTL that no ``clk`` register's state depends on what they hold in the first cycle. The write
  request and the read paths stay single-cycle paths.


Slice pipeline
==============

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Input queues and arbiter. The chosen operation drives the address, enable and write of all six
       SRAMs, which sample them at the end of S0.
   * - S1
     - Tag, metadata and all four data banks are read. Tag compare, match against the miss-merge table,
       the decision, and the table update at the end of the cycle. The 512 bits of bank data and the
       metadata word are registered for S2.
   * - S2
     - The rotator aligns row word 0, the way's scale and bias are selected, and the row queue is written.
   * - S3
     - Element select for the next beat, with no gap between rows.
   * - D1 to D3
     - Dequantize lanes.
   * - OUT
     - Response register with a two-entry skid. The pipeline's advance is decided from registered state
       only, and ``rsp_ready`` goes only into flops.

The SRAMs sample their inputs at the end of S0 and deliver read data during S1. Read data is needed
only in S1, so S1 registers everything that later stages use.

The S0 arbiter takes one operation per cycle in this priority:

#. the tag sweep (after reset or a flush, to the exclusion of everything else),
#. an install, which holds S0 for three cycles,
#. a waiter replay,
#. a released parked lookup,
#. the two port queues, round robin.

Every lookup, whatever its kind, needs a row queue slot. The slot is reserved at issue and returned at
S2 when the lookup writes no row. A port lookup also needs parking room: the parked lookups plus the
lookup now in S1, unless that is a waiter replay, must number fewer than four. Released parked lookups
and waiter replays need no parking room. A released lookup has left its own slot and can at most park
into it again, and a waiter replay always hits (see Miss handling). Only the ports have a condition of
their own, so a waiting port never holds back a replay or a released lookup. A port queue returns a
request credit (``reqN_credit``) when a request leaves it.

An earlier form of the rule asked parking room of every lookup. Both Murphi models deadlock with it
(Model checking of the miss-merge path, Findings), because waiter replays then wait for parked lookups
that wait for the waiters' entry.

The tag compare, the match against the miss-merge table and the merge-or-allocate decision finish in the
cycle of the tag read, and the table is written at the end of it. The next lookup in S1 therefore sees
the allocation. This is the slice's critical loop (see Timing budgets).


Formats
=======

Key and hash
------------

A key holds the table ID in bits 31:28 (sixteen tables) and the row index in bits 27:0.

The router hashes the whole key with one xorshift32 step, on 32 bits::

   h = key
   h = h ^ (h << 13)
   h = h ^ (h >> 17)
   h = h ^ (h << 5)

Bits 2:0 of ``h`` select the slice, bits 10:3 the set and bits 31:11 are the way tag. The slice receives
``h[31:3]`` as ``reqN_hash``. The step is a bijection, so within a slice an equal set and way tag means
an equal key.

.. list-table::
   :header-rows: 1

   * - Key
     - h
     - Slice
     - Set
     - Way tag
   * - ``0x00000001``
     - ``0x00042021``
     - 1
     - 4
     - ``0x000084``
   * - ``0x12345678``
     - ``0x87985AA5``
     - 5
     - 84
     - ``0x10F30B``

Table descriptor
----------------

Each table has a descriptor: enable, ``wide`` (1 for 8-bit values, 0 for 4-bit), a length code L and a
32-byte aligned base address (bits 47:5). The register fields are given in the interface specification.

Rows in memory
--------------

A row is its value bytes, then the BF16 scale and the BF16 bias, each two bytes little endian. Memory is
little endian, so byte k of a beat is ``rdata[8k+7:8k]``. Rows start on 32-byte boundaries.

.. list-table::
   :header-rows: 1

   * - Length code
     - Value bytes V
     - Elements, 8-bit
     - Elements, 4-bit
     - Row bytes
     - Stride (32-byte beats)
     - Cache words
   * - 0
     - 16
     - 16
     - 32
     - 20
     - 1
     - 1
   * - 1
     - 32
     - 32
     - 64
     - 36
     - 2
     - 2
   * - 2
     - 48
     - 48
     - 96
     - 52
     - 2
     - 3
   * - 3
     - 64
     - 64
     - 128
     - 68
     - 3
     - 4

- The row address is ``base + index * stride * 32`` modulo 2\ :sup:`48`.
- An 8-bit element k is byte k. A 4-bit element k is in byte k/2, bits 3:0 for even k and bits 7:4 for
  odd k. Values are unsigned.
- The scale is at bytes V and V+1 of the row and the bias at bytes V+2 and V+3. The value bytes lie in
  beats 0 and 1, and the scale and bias in beat V/32.
- The cache keeps only the value bytes, as L+1 words of 16 bytes. The scale and bias go to the metadata
  word.

Tag and metadata words
----------------------

The tag array and the metadata array each hold one 128-bit word per set, with way w in bits
``[32w+31:32w]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits of a way
     - Field
   * - tag
     - 0
     - valid
   * - tag
     - 21:1
     - way tag (hash bits 31:11)
   * - tag
     - 23:22
     - start word
   * - tag
     - 25:24
     - length, in words minus one
   * - tag
     - 27:26
     - age
   * - tag
     - 31:28
     - zero
   * - metadata
     - 15:0
     - scale
   * - metadata
     - 31:16
     - bias

Data bank b (0 to 3) holds word b of each set, 16 bytes. A row of N words that starts at word s
occupies banks s, s+1, ... modulo 4, and row word k is in bank (s+k) mod 4.

Ring packing
------------

A way's age is the number of valid ways older than it, so 0 is the oldest. Rows leave a set only from
the oldest end, and a new row is appended after the youngest. The valid ways therefore sit next to each
other in age order around the four words, and the free words form one run after the youngest row.

An install of N words works as follows.

- Evict the oldest ways until the used words plus N are at most four.
- Each survivor's age drops by the number evicted, and the new way's age is the number of survivors.
- The new row starts at the youngest survivor's start plus its number of words (its length field plus
  one), modulo 4. With no survivors it starts at word 0.
- The new way takes the lowest free way slot.
- Hits do not change ages, so replacement is first in, first out.

Survivors never move. Each bank is its own macro with its own write enable, so an install writes only
the banks of the new row, plus the whole tag word and the whole metadata word.

Dequantization
--------------

An element is ``v * scale + bias``, where v is the unsigned value (0 to 15 or 0 to 255). The sum is
computed exactly and rounded once to FP32, to nearest even. The product keeps an extended exponent, and
overflow is decided only after the final rounding. Rounding gives a 24-bit significand with an unbounded
exponent, and then the range rules below apply.

- A BF16 subnormal scale or bias is read as a zero of the same sign.
- A rounded magnitude of 2\ :sup:`128` or more gives infinity of the result's sign.
- A rounded magnitude below 2\ :sup:`-126` gives zero of the result's sign. All operands are multiples of
  2\ :sup:`-133`, so such a result is always exact.
- A NaN scale or bias, zero times infinity, and infinity plus an infinity of the other sign give the
  canonical NaN ``0x7FC00000``.
- An infinite scale with v > 0 gives an infinite product with the scale's sign. A finite bias leaves it
  unchanged, and an infinite bias of the same sign too. A finite product plus an infinite bias gives
  that infinity.
- The product's sign is the scale's sign, including the zero product of v = 0.
- An exact zero sum is +0, unless both the product and the bias are -0, which gives -0.

The cases below follow from the definition.

.. list-table::
   :header-rows: 1

   * - v
     - scale
     - bias
     - result
     - case
   * - 5
     - ``0x3F80``
     - ``0x0000``
     - ``0x40A00000``
     - 5.0
   * - 15
     - ``0x3DCD``
     - ``0x4049``
     - ``0x40948C00``
     - 4.64208984375
   * - 3
     - ``0x3E00``
     - ``0xBF80``
     - ``0xBF200000``
     - -0.625
   * - 1
     - ``0x4380``
     - ``0x3780``
     - ``0x43800000``
     - half an ulp, tie to even (down)
   * - 1
     - ``0x4380``
     - ``0x3840``
     - ``0x43800002``
     - one and a half ulp, tie to even (up)
   * - 2
     - ``0x7F00``
     - ``0xFF00``
     - ``0x7F000000``
     - product 2\ :sup:`128` stays finite
   * - 255
     - ``0x7F7F``
     - ``0x0000``
     - ``0x7F800000``
     - overflow
   * - 3
     - ``0x0081``
     - ``0x8180``
     - ``0x80000000``
     - below 2\ :sup:`-126`, flushed to -0
   * - 1
     - ``0x0040``
     - ``0x8000``
     - ``0x00000000``
     - subnormal scale read as +0
   * - 0
     - ``0xBF80``
     - ``0x8000``
     - ``0x80000000``
     - -0 plus -0
   * - 0
     - ``0xBF80``
     - ``0x0000``
     - ``0x00000000``
     - -0 plus +0
   * - 1
     - ``0x7F80``
     - ``0x3F80``
     - ``0x7F800000``
     - infinite scale
   * - 0
     - ``0x7F80``
     - ``0x0000``
     - ``0x7FC00000``
     - zero times infinity
   * - 1
     - ``0x7F80``
     - ``0xFF80``
     - ``0x7FC00000``
     - infinity minus infinity
   * - 1
     - ``0x7FC1``
     - ``0x0000``
     - ``0x7FC00000``
     - NaN scale


Registers
=========

The register map is in the interface specification. All registers are ``clk`` flops. The routers read
the descriptors every cycle, so the descriptors must not sit on ``ctrl_clk``.

A descriptor's format and base can change only while the table is disabled, and a lookup for a disabled
table allocates nothing. Together with the flush, this keeps a row read under an old descriptor out of the
cache once the table is enabled again.


Miss handling
=============

S1 decision
-----------

A lookup that is not an error is decided in S1 by the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Rule
     - Condition
     - Action
   * - 1
     - A valid way of the set has the lookup's way tag.
     - Hit. The row goes to the row queue.
   * - 2
     - An entry holds the key, accepts merges and has fewer than four waiters.
     - Merge. The lookup's tag and port join the waiter list.
   * - 3
     - An entry holds the key but cannot take it.
     - Park.
   * - 4
     - An entry for another key of the same set is busy.
     - Park.
   * - 5
     - An entry is free.
     - Allocate the lowest free entry and queue a miss request. The lookup is its first waiter.
   * - 6
     - None of the above.
     - Park.

An error lookup (``reqN_error``, a disabled table) skips the tables and writes one error row into the row
queue.

Rule 4 keeps one busy entry per set. No install can then evict a row whose waiters have not yet replayed,
so a waiter always hits. A waiter replay that misses is a design error, and an assertion in S1 checks
for it in simulation.

Entries
-------

An entry holds a busy bit, the hash (29 bits), the row address, ``wide``, the length code, an error bit,
a waiter list of up to four tag and port pairs (the allocating lookup first) and a state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - PENDING
     - Allocated. The miss request is not sent yet.
   * - SENT
     - The miss request went to the top.
   * - FILLED
     - All beats of the row are in the fill buffer.
   * - INSTALLING
     - The install read is issued and its write is not.
   * - REPLAY
     - The row is written, or dropped after an error response. The waiters re-enter S0, one per cycle.

The entry accepts merges until it enters REPLAY and is free again when its last waiter has been issued.
No lookup is in S1 between an install's read and its write, so nothing can slip between them.

The slice keeps its entries in allocation order from allocation to install. Miss requests leave from the
head of that order, one per miss credit, fill beats go to the oldest entry whose request has been sent,
and installs take the oldest entry. The fills carry no entry number, so the order must hold at every
step. The slice starts with two miss credits, one per slot of its miss queue at the top (see Top level
pipeline for when they come back).

Parking
-------

The parking queue holds four lookups in order. Two events release all parked lookups: an install write
and the issue of an entry's last waiter, which frees the entry. These are the only events that can
change a parked lookup's decision. A lookup that parks at the edge of a release is released with the
others, because it was decided on the table as it stood before the event.

Released lookups re-enter S0 from the head of the queue, in order, above the ports. One that fails again
parks again at the tail and stays there until the next release, so a parked lookup does not spin in S0
and the ports keep their slots while a hot row is out.

Fill buffer and install
-----------------------

Fills for one slice come back in allocation order, because each slice reads under its own AXI ID. The
slice counts the beats of each row from the entry's length code (the stride in the row table) and does
not use RLAST. A row takes consecutive slots of the six-slot ring, wrapping.

When a row's last beat is in, its entry is FILLED. The install head (set, way tag and length of the
oldest filled row) is a register, so the install read is issued at the earliest in the second cycle
after the cycle that brought the last beat. The install then takes the SRAM ports for three cycles.

#. Cycle c: the install reads the set's tag and metadata words.
#. Cycle c+1: S1 computes the new tag word, metadata word, start word and bank enables and registers
   them. Nothing is issued in S0.
#. Cycle c+2: the write is issued to the tag array, the metadata array and the banks of the new row.
   Bank b gets row word (b - start) mod 4.

The row's fill buffer slots are freed, through ``fill_credit``, when the write is issued, so taking fill
beats never waits on a response channel. The entry enters REPLAY at the write, and its first waiter is
issued at c+3. A waiter re-enters S0 as a lookup, with its hash, format and address from the entry, and
it hits.

If any beat of a row has ``fill_error`` set, the row is dropped without an SRAM access. This happens when
the row is the oldest filled row and no install is running, in the cycle after its last beat at the
earliest, and it takes no S0 cycle. The row's fill slots are freed and its entry enters REPLAY at that
edge. A lookup in S1 in that cycle can still merge into the entry. Each waiter then replays as an error
lookup, which reads no SRAM and produces one error beat. The drop releases no parked lookup, because the
set is unchanged. The issue of the entry's last waiter releases them.

One entry replays at a time. An entry that enters REPLAY while another replays waits, and the
lowest-numbered waiting entry goes next. The order of answers between entries is free at the ports.

Tag sweep
---------

After the ``clk`` domain leaves reset, and on a flush, each slice writes its 256 tag words invalid, one
per cycle. The sweep owns S0. Requests wait in the input queues, and no request credit comes back until
they leave. The slice's ``sweeping`` output is 1 from its reset until the last tag word is written.


Resets
======

There are two reset pins, ``rst_n`` for the ``clk`` domain and ``ctrl_rst_n`` for the ``ctrl_clk``
domain. Both are active low and asynchronous at the pins.

- ``rst_n`` and ``ctrl_rst_n`` each have an ``erc_reset_sync`` in the west strip. The synchronizer is two
  flops without asynchronous clear that sample the pin, so both assertion and release are
  synchronized. In ``test_mode`` its output is its input.
- The ``clk`` domain's reset is stepped by ``ctrl_clk`` in ``erc_reset_sequence``. Three ``ctrl_clk`` flops
  without reset sample the synchronized ``rst_n`` in a row. The second one's output feeds a second
  ``erc_reset_sync`` for the top's ``clk`` logic and the ``rst_n`` input of every slice, whose own
  synchronizer takes it in the same way. In ``test_mode`` the sequence passes its input through.
- The AXI4-Lite readies are ANDed with the three flops, so they close two ``ctrl_clk`` edges before the
  ``clk`` synchronizers take the reset and open only after the ``clk`` domain has left it. A write taken
  at the last open edge reaches its ``clk`` register at the fourth ``clk`` edge after it, one edge before
  the first reset. The gate is taken from ``ctrl_clk`` flops because a gate straight from a ``clk``
  register would leave about 200 ps for that path after the 940 ps output delay.
- Control flops (valid bits, pointers, counters, credits, state machines) have a synchronous reset from
  their domain's synchronizer. Data flops have none.
- Every handshake output is its register ANDed with its domain's synchronized reset, both flop outputs.
  ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are also ANDed with their reset pin
  (``rst_n``, ``ctrl_rst_n``), so they are low at every edge at which the pin is low, as the AXI reset
  rule asks. No register samples a pin outside the first synchronizer stage: the handshakes inside
  use the valids without the pin gate.
- ``BVALID`` and ``RVALID`` are not gated by the ``clk`` domain's reset, because AXI4 never lets a VALID
  fall before its handshake while its ARESETn is high. A response owed when the ``clk`` domain alone
  enters reset is still given.
- The ``ctrl_clk`` domain enters reset at the second rising edge of ``ctrl_clk`` after its pin falls and
  leaves it at the second after the pin rises. For the ``clk`` domain, with ``rst_n`` falling between
  ``clk`` edges k and k+1 and c the first ``ctrl_clk`` edge at or after k+3, the readies are low from
  c+2 and the domain enters reset at c+4. The interface specification (Resets) gives the edges of the
  release too.

The sequence's register reaches the slices' synchronizers, up to about 900 um away, in one ``clk``
cycle. The top times that path for setup. Its hold is read only in flat timing, since each slice's
timing view has no hold arc on ``rst_n`` (the slice takes its pin as asynchronous). A slice whose path
missed either check would enter and leave reset an edge away from the top's logic. Nothing is sent to
a slice until software opens the ports, and the readies are closed for two edges on either side, so
such a difference would do no harm at the ports. After its own release the control logic
waits 16 cycles before it looks at the slices' ``sweeping`` outputs, so ``STATUS.initializing`` reads 1
until every slice has finished its sweep.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All ``clk`` state resets: input stages, routers, distribution, slices (whose tags are swept
       again), miss path, AXI4 manager, control word, descriptor enables and formats (all tables
       disabled), descriptor bases (to 0) and counters. Lookups in
       flight are dropped and never answered. ``rst_n`` is the AXI4 interface's ARESETn, so the fabric's
       port resets with it, and no read is outstanding across the reset. The AXI4-Lite subordinate does
       not reset. What it does with transfers around the reset is given in the interface specification.
   * - ``ctrl_rst_n`` alone
     - Only the AXI4-Lite subordinate resets. Responses it owed are lost, because ``ctrl_rst_n`` is the
       AXI4-Lite interface's ARESETn and its manager resets too. Registers, tags and traffic are untouched,
       and the reset never produces a register write.
   * - both
     - Everything resets.

Minimum length
--------------

Either reset must be held low for at least 4 ``ctrl_clk`` cycles (8 ``clk`` cycles), with both clocks
running.

- For ``ctrl_rst_n``, the synchronizer needs two ``ctrl_clk`` edges to assert, and the synchronous resets
  take effect at the third. The pin gate holds ``BVALID`` and ``RVALID`` low meanwhile, and the pin must
  stay low until the synchronized reset has cleared their registers, which two cycles cover.
- For ``rst_n``, ``m_axi_arvalid`` is held low by the pin, then by the pin's synchronizer, and then by
  the domain's reset. The domain enters reset at c+4, which is at most k+8. The synchronizer's output
  rises two edges after its first stage samples the pin high, so it is still low at c+4 if the first
  stage samples the pin low at six edges in a row (k+1 to k+6). Eight ``clk`` cycles leave an edge for
  a fall that the first stage takes one edge late, or for a longer wire to the synchronizer than to
  the gate.
- Eight ``clk`` cycles are four ``ctrl_clk`` cycles, so we use one figure for both. The ``clk`` domain's
  resets then act for eight edges, six to ten where the synchronizer takes the pin's fall or rise one
  edge late.


Flush
=====

Writing ``CTRL.flush`` starts a flush and sets ``STATUS.flush_busy`` at the edge at which the register
write takes effect.

#. The control logic closes the lookup ports. ``lk*_ready`` falls one cycle later, so each port can
   still take a lookup at the write's edge and at the next one.
#. Four cycles later the top starts to wait until this condition has held for four cycles in a row:
   input stages and router registers empty, all request credits back, all slices idle. A slice is idle
   when its input queues, S0 to S2, parking queue, miss-merge table and fill buffer are empty and no
   install or sweep runs. The four cycles cover the strip registers on the credits and on ``idle``.
#. The top pulses ``flush_start`` to all slices through the north strip registers, and each slice
   sweeps its tags.
#. After 16 cycles, so that every slice's ``sweeping`` has been seen to rise, the top waits until no
   slice is sweeping. ``STATUS.flush_busy`` then clears, and the ports reopen if ``CTRL.enable`` is 1,
   with ``lk*_ready`` rising one cycle later.

Every miss is therefore installed before the sweep, and no row fetched before a flush is installed after
it. Rows already in the row queues and lanes are not part of a slice's idle condition. They stream out
during and after the flush.

A write of ``CTRL.flush`` while ``STATUS.flush_busy`` is 1 starts no second flush, but its ``enable``
bit takes effect. A flush written while the slices sweep after reset sets ``STATUS.flush_busy`` and
closes the ports at its write's edge, and waits for the sweep.


Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - A hit without contention
   * - E0
     - The lookup port accepts the request.
   * - E1
     - Router register.
   * - E2
     - Strip register above the slice.
   * - E3
     - Slice input queue.
   * - E4
     - End of S0. The SRAMs sample the address.
   * - E5
     - End of S1. Decision registered.
   * - E6
     - End of S2. Row queue written.
   * - E7
     - End of S3.
   * - E8 to E10
     - D1 to D3.
   * - E11
     - Response register loaded, ``rsp_valid`` visible.
   * - E12
     - First beat taken with ``rsp_ready`` high.

A hit's latency, from the request's accepting edge to the edge that takes its first beat, is 12 cycles.
The limit is 15 cycles, so we keep 3 cycles of margin. The top-level testbench's run ``latency`` sends
isolated hits on both ports to every slice and measures 12 cycles for the worst of them.

Each slice streams one beat of ``LANES`` elements per cycle with no gap between rows, so at full
occupancy the block delivers eight beats, 48 elements, per cycle. A row of E elements takes
ceil(E / ``LANES``) beats (the interface specification lists them). A 64-element row takes 11 beats, the
last with four elements, so with lookups spread evenly the block delivers eight 64-element rows every
11 cycles. That needs eight lookups per 11 cycles over both ports, against the two per cycle that the
ports can take.

- Request credits do not limit this. The credit loop from the router register back to the router's
  counter is about six cycles, so four credits let one port send four lookups to one slice in any six
  cycles. An evenly spread workload of 64-element rows sends each slice one lookup per 11 cycles.
- The row queue does not limit it either. A slot is held from issue for about five cycles plus the
  row's beats. Four slots therefore keep a channel busy for rows of two beats or more, and the shortest
  row at six lanes has three beats.

Throughput is measured as beat occupancy of the response channels, ``beats / (8 * cycles)``, where
cycles run from the first measured beat on any channel to the last, both included. The goal is at least
0.95. The testbench's run ``workload`` installs 24 rows per slice, then sends 2,400 hits of 64-element
rows, one lookup per slice in turn on each port with the two ports four slices apart. On the current
RTL at six lanes it reports 26,400 beats (2,400 rows of 11 beats) in 3,303 cycles, an occupancy of
0.999.


Floorplan and clocking
======================

Outline
-------

The outline follows from the cell area at 52% utilization, with the SRAMs counted in the area. The slice
floorplan script derives it from the synthesized cell area in the way shown below. Until placement
figures are reported we keep the planning figures: 4,300 um\ :sup:`2` of slice cells (the register
inventory alone is 6,300 to 7,800 flops) and 8,427 um\ :sup:`2` of SRAM (six macros of 16.72 x 84 um).
Everything derived from them below is a planning figure too.

- Slice area at 52%: (4,300 + 8,427) / 0.52 = 24,475 um\ :sup:`2`.
- The die is eight slices in a row plus a 12 um west strip, seven 12 um channels and a 12 um east
  strip, so it is 8w + 108 um wide. With 12 um strips north and south it is h + 24 um high.
- A 5:1 die gives 8w + 108 = 5(h + 24), so 8w = 5h + 12. With w times h at 24,475 this gives
  h = 196.7 um and w = 124.4 um.
- We take a slice of 124.5 x 197 um (24,527 um\ :sup:`2`, 51.9%) and a die of 1,104 x 221 um (4.995:1).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Size (um)
     - Contents
   * - die
     - 1,104 x 221
     -
   * - slices
     - 124.5 x 197
     - Eight, in a row west to east, all R0.
   * - north strip
     - 12
     - Lookup pins at the centre, input stages, routers, control registers and the AXI4-Lite
       subordinate around the centre, distribution registers, response pins above their slices in
       slice order.
   * - south strip
     - 12
     - Read manager (miss queues, arbiter, AR register) west of the centre over the AR pins, read
       skid and fill bus head east of the centre under the R pins, south strip registers under
       each slice.
   * - west strip
     - 12
     - Clock and reset entry, scan ports, the AXI4-Lite pins.
   * - channels and east strip
     - 12
     - Repeaters and clock taps, the core reset synchronizer in the centre channel.

The top's own units are held in regions found by query from the two slices at the die's centre
(slices 3 and 4), so that each long wire is a hop between registers and never a path through logic.
The boxes end at the middles of channels and slices, where the clock regions of the trunk end, and
each keeps its own cells under the placement density of 0.40. The control registers, the lookup
ports and the routers are left to the placer, which puts them along the north strip around the
lookup pins: held in one box with the routers (r30), the routers went to the box's far end and the
hit and miss counters far from their slices' status registers. The installed placer and legalizer
keep every other cell out of a box, so the units that belong beside a region's cells are its members
too (the centre slices' south strip registers), and before each legalization every cell that a
later step put inside a box (repeaters, clock buffers, hold cells) joins that box's region. Sizes below
are the flow's, with 130.0 um slices on a 141.7 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Box
     - Contents and reason
   * - read_manager
     - south strip, middle of the channel west of slice 3 to the die centre (141.7 x 11.5 um)
     - Miss queues, round-robin arbiter, AR register and burst split, all in slice 3's clock region,
       with slice 3's south strip registers (39% of the box), and the ``rst_n`` synchronizer, whose
       output gates ``m_axi_arvalid``. The other slices' miss requests reach
       it from their south strip registers, which is the long hop. The AR pins lie under it.
   * - fill
     - south strip, die centre to the middle of the channel east of slice 4 (141.7 x 11.5 um)
     - Read skid, fill credits and the fill bus head register, under the R channel's pins, with slice
       4's south strip registers (33%). The fill bus to the other slices' south strip registers is the
       long hop.
   * - bus
     - north strip, middle of slice 2 to the middle of the channel west of slice 3 (70.8 x 11.2 um)
     - The AXI4-Lite subordinate, the reset sequence and the ``ctrl_rst_n`` synchronizer, every ``ctrl_clk`` flop, in one clock
       column beside the control registers. The subordinate's inputs have 1,413 ps inside the block
       (2,352 ps less 940 ps, before uncertainty and derates), so the wire from the west pins is taken
       there. The register bus then has one ``clk`` cycle for the write request and two for the
       address and data.
   * - reset
     - centre channel, 30 um tall at the slices' mid-height
     - The core reset synchronizer, at the centre of its fan-out, the top's registers in both strips.
       The slices take the reset sequence's register and synchronize it themselves.

Top channels may be at most 12 um wide. The floorplan scripts make the west strip, the channels and the
east strip 11.664 um wide (27 steps of 0.432 um, the widest under 12 um that keeps every slice on the
tracks of its own pins) and the north and south strips 12 um. The derivation above uses 12 um
throughout, and the placement figures will replace it. The strips and channels cover 47,772
um\ :sup:`2` in the plan. The top's cells took 3,686 um\ :sup:`2` after synthesis and 5,583
um\ :sup:`2` routed (r27, 35,555 cells), about 12% of that, so the cells do not set the width. The
slices use only M1 to M5, so the top's long buses (the two request broadcasts and the 256-bit fill
bus) can run on M6 and M7 above them.

Inside the slice
----------------

- The data banks stand in two columns of two macros, banks 0 and 1 in the west column and banks 2 and 3
  in the east column, pins facing the centre. The macro's pins are on its west edge, so the west column
  is mirrored and the east column is not.
- The tag and metadata arrays stand back to back in the north centre. The tag pins face west, towards
  the channel where the S1 loop logic sits, and the metadata pins face east (the metadata array is
  mirrored).
- A data column is 168 um high in a 197 um slice, which leaves about 29 um for halos and for the band
  along the north edge that holds the response register. Across the slice the four macro widths take
  66.9 um, which leaves about 29 um on each side of the tag and metadata pair before halos.
- S3, the lanes, the rotator, the fill packer and the row queue sit in the south centre, where the read
  data of all four banks meets. Only the response register and its skid sit under the response pins, so
  the 192 bits of lane results travel north once.
- Each macro keeps a halo and a channel for its pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - die north
     - Lookup ports at the centre (84 pins). Response channels above their slices in slice order (211
       pins per channel at six lanes, one per 0.59 um of slice width).
   * - die south
     - AXI4 read manager at the centre (330 pins): the AR channel under slice 3, the R channel under
       slice 4.
   * - die west
     - AXI4-Lite (106 pins), clocks, resets, ``scan_en``, ``test_mode`` and the 35 scan chain pairs.
   * - slice north
     - Request inputs and the response (384 pins on 124.5 um at six lanes), clock near the centre.
   * - slice south
     - Miss request, fill, reset and scan.

Layers and power
----------------

- Slices route on M1 to M5 and have their power pins on M5. The top routes signals up to M7. M8 and M9
  carry the top's power grid.
- The static IR-drop limit of 3% per rail is shared as 1% in the slice and 2% at the top, because the
  drops of the two levels add.
- Each SRAM is taken at 1.5 mW at full load, 9 mW per slice and 72 mW for the block.

Clocks
------

- ``clk`` (1,176 ps) and ``ctrl_clk`` (2,352 ps) come from the same source with rising edges aligned, so
  paths between them are timed as synchronous and no clock is asynchronous. We allow the two up to
  25 ps apart at the pins, added to the uncertainty of every path between them (60 ps setup, 33 ps
  hold), because a chip's divider and its two trees cannot match them exactly.
- ``clk`` enters at the west edge, runs to the die centre and then through a balanced tree to eight taps
  (one at each slice's clock pin) and to the strips. The top tree balances to the slices' registers,
  not to their pins. A slice's clock pin is a sink with the insertion delay of its own tree, taken from
  the slice's timing view at each corner, and the strip registers that talk to a slice hang on that
  slice's branch.
- The flow builds that trunk itself (``flow/clock_trunk.tcl``). Beside each slice's clock pin it
  splits into the slice's leaf and a region root for the top's registers between the middles of the
  channels on either side. Under a region root the registers and the clock gates each get a buffer,
  the tree builder makes trees only below those and below the gates, and each group (the ungated
  registers, each gate's registers) is delayed at its own pin to the latest group of its region.
  Then every region's registers and every slice's registers (the leaf's arrival plus the midpoint
  of the view's minimum and maximum clock tree paths) are delayed to the latest of them, within
  30 ps from first to last.
- Each region is split at its slice's middle. The north half's root sits on the trunk; the south
  half's root sits in the south strip, fed by a run of repeaters down the channel west of the slice,
  so no region tree spans the die's height. The region balance treats the 16 halves as regions.
- Registers on port paths are held within 5% of the period of their clock's mean arrival. After the
  region balance, a leaf net whose earliest port register comes before that window is delayed as a
  whole next to its loads; late leaf nets are only reported.
- ``ctrl_clk`` serves only the AXI4-Lite subordinate and its reset synchronizer, in the bus box west of the centre.
  It runs on a copy of ``clk``'s trunk from its port to the region root of the slice column that holds
  its registers: the same buffer masters at the same places, 3 um south of ``clk``'s, so that both
  clocks see the same cells and wire lengths at every corner. Below that copy it is split and built
  like a region. Its insertion is then matched to ``clk``'s at the register bus, within 30 ps at both
  corners, with delay buffers for what remains.
- In a slice the SRAM clock pins arrive ahead of the registers, as given under SRAM clock.

SRAM clock
----------

Each SRAM's clock pin arrives ahead of the slice's registers, so that the SRAM inputs meet hold without
padding and the read data starts early in the S1 loop. The lead is measured as the tree stage measures
it: the registers' mean clock arrival (midway between early and late) less the late arrival at the
SRAM's clock pin, at the slow corner. On the extracted layout it must be 62 to 118 ps for every SRAM,
which is 90 ps with a tolerance of 28 ps.

The range comes from the worst slacks at the SRAM pins of r26 (built from ``cbb1e30``), read with
``flow/sram_paths.tcl`` (commit ``ab41881``) on its final database and extracted parasitics, one
session per corner:

- An SRAM clock that comes d earlier takes d from the setup of the paths into the SRAM and from the
  hold of the paths out of it, and gives d to the other two. The derates on the moved part make this
  exact or pessimistic.
- Setup must keep a slack of 0 after the 35 ps uncertainty and hold 5 ps (the flow's hold repair
  margin) after the 8 ps uncertainty. The S1 loop keeps its own 60 ps, and r26 has 362.8 ps there.
- A lead change at the slow corner moves the fast corner's lead by 0.49 to 0.73 times as much, which is
  the ratio of the fast to the slow delay of the stages of the SRAM branches in r26. The fast corner's
  bounds are converted with 0.73, the less favourable value.
- The upper bound is 119.6 ps, set by the hold from ``u_data_ram0``'s read data into the rotator's
  ``bank_words`` at the slow corner. The lower bound is 61.5 ps, set by the hold from
  ``u_install``'s ``tag_write_data`` into ``u_tag_ram``'s ``wd_in`` at the fast corner, a short path
  launched from a gated branch that arrives early.

The figures are estimates, because the SRAM has a typical view only (0.7 V, 25 C) with 10% derate
either way. All slacks are in ps, setup at the slow corner (every SRAM path has at least 500 ps at the
fast corner) and hold at the corner where it is worst.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 12 12 12 16

   * - SRAM
     - Lead SS
     - Lead FF
     - Setup into
     - Setup out of
     - Hold into (FF)
     - Hold out of (SS)
     - Lead range
   * - ``u_data_ram0``
     - 74.0
     - 47.1
     - 233.3
     - 874.8
     - 43.2
     - 50.6
     - 21.7 to 119.6
   * - ``u_data_ram1``
     - 88.4
     - 62.7
     - 222.6
     - 933.8
     - 67.1
     - 44.8
     - 3.3 to 128.2
   * - ``u_data_ram2``
     - 63.7
     - 23.3
     - 203.8
     - 866.2
     - 42.2
     - 66.2
     - 12.7 to 124.9
   * - ``u_data_ram3``
     - 74.1
     - 43.6
     - 211.3
     - 924.3
     - 50.6
     - 58.9
     - 11.6 to 128.0
   * - ``u_meta_ram``
     - 77.8
     - 36.1
     - 249.0
     - 876.7
     - 32.0
     - 53.3
     - 40.8 to 126.1
   * - ``u_tag_ram``
     - 76.0
     - 41.5
     - 282.2
     - 173.0
     - 15.6
     - 56.1
     - 61.5 to 127.1

The common range is 61.5 to 119.6 ps, and the plan's figure is that range rounded inward. Every
extracted lead of r26 lies inside it, and so do the 79.8 ps of ``u_meta_ram`` and the 76.3 ps of
``u_data_ram2`` that r26's tree stage reported. That stage still places the taps at 60 ps with a
tolerance of 15 ps on placement estimates (``sram_clock_lead`` and ``sram_lead_tolerance``). In r26 it
read 52.5 to 79.8 ps, and the leads moved by -12.6 to +21.5 ps on the way to the extracted layout.
Outside the range the flow's hold repair pads the paths into the SRAMs (below it) or out of them
(above it).

Scan
----

- Full scan with ``SDFH`` flops and ``ICGx1`` clock gates whose ``SE`` is ``scan_en``. Scan shift runs at
  100 MHz, with both clocks at 10 ns.
- Chains do not mix clocks. Each slice has four chains and the top has three, 35 in all, and each chain
  has its own port pair on ``erc_top``.
- ``test_mode`` bypasses the reset synchronizers.
- Flops are swapped for their ``SDFH`` twins at the floorplan, so placement sees their size. After
  global placement each clock's flops are cut into vertical strips, one per chain, and each strip is
  walked in 4 um bands from the south edge. After the clock tree the chains are stitched again by
  leaf clock net: each clock's leaf groups are cut into its chains by count and walked nearest-first,
  so that neighbours share a leaf net and shift paths need no hold buffers. No chain ends on a
  synchronizer's first stage.
- Top chains 0 and 1 are on ``clk`` and chain 2 on ``ctrl_clk``. ``SDFH`` has only ``QN``, so a chain
  of odd length inverts its pattern.
- In function mode the top's scan ports get 100 ps on either side. They carry nothing there, but the
  chains of slice 7 run the whole width of the die.


Timing budgets
==============

S1 loop
-------

The loop runs from the tag array's clock through the tag compare and the merge-or-allocate decision to
the miss-merge table's flops. The SRAM's timing model is typical-only, so this budget is an estimate until
the sign-off corners have an SRAM model of their own.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Term
     - ps
     - Left
   * - Clock period
     - 1,176
     - 1,176
   * - Setup uncertainty
     - -35
     - 1,141
   * - SRAM clock-to-q
     - -218
     - 923
   * - SRAM clock ahead of the registers
     - +60
     - 983
   * - 5% late derate on the clock-to-q
     - -11
     - 972
   * - 5% derate on the launch and capture branches below their common point (planning figure:
       branches of about 90 and 150 ps)
     - -12
     - 960
   * - Capture flop setup (``SDFHx1``, slow corner, 80 ps data slew)
     - -40
     - 920
   * - Reserved for the ECO's allocate term
     - -60
     - 860

This leaves 860 ps for logic and wire, or about 820 ps before the 5% late derate. The loop must keep the
60 ps of setup slack at sign-off.

SRAM inputs
-----------

The SRAM's setup and hold are 50 ps each. With its clock 60 ps early, the path from an S0 register to an
SRAM input loses 60 ps of setup and gains 60 ps of hold. At the fast corner a scan flop's clock-to-q is
about 40 ps, so the hold of 50 ps plus the 8 ps uncertainty is met with about 40 ps to spare before
derates. All 828 SRAM inputs of a slice (six macros of 138 inputs) then need no hold buffers.

Clock-domain crossings
----------------------

The only synchronizers are the reset synchronizers. Paths between ``clk`` and ``ctrl_clk`` are ordinary
synchronous paths, among them the reset sequence's, with the skew between the two trees held within
30 ps at the register bus. The
write address and data of the register bus take two ``clk`` cycles (see Register bus above), so that
their hold can be padded without losing setup where the two trees' skew is larger.


Functional ECO: port 0 reserve
==============================

The ECO revision lets software keep two of each slice's eight miss-merge entries for port 0. While
``CTRL.port0_reserve`` is set and a slice has six or more busy entries, the slice issues nothing from
its port 1 input queue, and a port 1 lookup that would allocate parks instead. The interface
specification gives the rule cycle by cycle (ECO revision: port 0 reserve). Both revisions are
delivered: the base from ``rtl/`` as frozen, and the ECO revision from ``rtl/`` with ``eco/rtl.patch``
applied to a copy.

Logic
-----

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Unit
     - Change
     - New flops
   * - Control registers (top)
     - ``CTRL.port0_reserve``, loaded by every ``CTRL`` write and read back in bit 2. Its output
       drives ``req0_spare`` of all eight slices.
     - 1
   * - Miss-merge table (slice)
     - ``port1_hold``, the hold flag of the current cycle, registered from the next cycle's count.
     - 1
   * - S1 decision (slice)
     - ``allocate`` and ``park`` take the term ``s1_port & port1_hold``.
     - 0
   * - S0 arbiter (slice)
     - Port 1's request is ``port1_valid & ~port1_hold``, in both grants and in the issue mux.
     - 0

The hold flag's next value is formed from the busy bits of the eight entries at the start of the
cycle. Their count, less one when the issue of a last waiter frees an entry, is compared with five and
with six, and the allocate decision selects between the two compares in the last mux before the flop.
The flag is ANDed with ``req0_spare`` there. It is therefore exact for the cycle it stands in,
allocations of the cycle before included, and S0 and S1 both read a flop.

We register the flag because the count is a popcount of eight busy bits, about five gate levels.
Read directly, it would sit in front of the issue mux that drives the SRAM address, and in the S1
loop's allocate term. As a flop, it adds one gate input to the allocate AND, whose other inputs are
flops or early comparisons of flops, so the tag compare meets no new gate level. Its next-state logic
loads ``allocate`` with one more mux, the same depth as the entry state flops that ``allocate`` drives
already. A flag loaded with the count of its own cycle would be one cycle late, and port 1 could
then take a reserved entry.

``req0_spare`` comes straight from the control register, without a strip register above the slice.
The bit is a level that software changes seldom, and the slice samples it into ``port1_hold``, so the
net has a whole ``clk`` cycle from the north centre to every slice, less the slice's short path from the
pin to that flop. The slice's ECO configuration must budget ``req0_spare`` like ``flush_start``, at
0.6 ns, instead of the 0.2 ns of the strip-registered request inputs.
A write reaches every slice at the same edge, one edge after it takes effect in ``CTRL``.

Limits
------

- The ECO may add or move at most 200 cells per slice and 100 at the top. We expect a few dozen
  cells per slice, and at the top the flop, its write and read muxes and the buffers of the
  ``req0_spare`` net.
- The two new flops have no enable, so each joins the ungated leaf of its region: ``port1_hold`` the
  leaf of the miss-merge table's control flops, and ``port0_reserve`` the leaf of the control
  registers in the north strip. Each is stitched into an existing chain of its clock, next to a
  neighbour on the same leaf.
- The S1 loop must still have the 60 ps of setup slack that Timing budgets reserves for the allocate
  term.

RTL patch
---------

``eco/rtl.patch`` is a unified diff against ``rtl/``. ``make eco-rtl`` copies ``rtl/`` to
``build/eco/rtl`` and applies it with ``patch -p1`` (``eco/apply.sh``), and fails on a rejected hunk, an
offset or fuzz, so it applies only to the frozen RTL. ``make eco-rtl-fault`` changes one patched line
of the lookup stage in a copy and requires the patch to be refused. The patch touches the slice
(``erc_slice``, its control, arbiter, lookup stage and miss-merge table) and the top (``erc_top``,
``erc_control``) and adds no file, so the flow's file lists map onto the copy:

- ``make eco-lint``: Verilator ``-Wall`` on the patched top with its slices, with ``eco/lint.vlt``.
- ``make eco-synth-slice``, ``make eco-synth-top``: ``flow/synth.tcl`` on the copy, into
  ``build/eco/flow``.
- ``make eco-unit-slice``: the slice's unit benches on the copy, which drive ``req0_spare`` low.

Results with the patch as first committed, on base commit ``b0e23ce``:

- ``make eco-lint`` reports nothing. Its three waivers are the base lint file's, less the unread
  ``req0_spare``, plus the power-up flag of the replay check, which Verilator 5.046 also reports on
  the base RTL.
- ``make eco-unit-slice`` passes: the install bench (1,172 installs), the control X check, and the
  slice bench with stub and real lanes (17 tests each, seed 1), all with ``req0_spare`` low. The X check
  instantiates the control unit and leaves the new input unconnected. It passes because its one miss
  never brings the busy count to six, so it says nothing about the hold.

Synthesis of the base RTL and of the patched copy, both with ``flow/synth.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Design or module
     - Base cells
     - ECO cells
     - Change
     - New flops
   * - ``erc_slice``
     - 38,701
     - 38,572
     - -129
     - 1
   * - of which arbiter, lookup stage, miss-merge table
     - 5,529
     - 5,564
     - +35
     - 1
   * - of which six dequantize lanes (unchanged RTL)
     - 11,214
     - 11,022
     - -192
     - 0
   * - ``erc_top``, slices as black boxes
     - 25,761
     - 25,686
     - -75
     - 1
   * - of which ``erc_control``
     - 9,074
     - 8,997
     - -77
     - 1

The totals do not measure the ECO. Modules whose RTL the patch does not touch change too (the lanes
by 32 cells each, the install unit by +28, the top's read manager by +26), while the base RTL
synthesized again from another folder gives exactly the base figures. The mapping of an unchanged
module thus depends on the rest of the design, and we did not trace which step causes it. The
changed modules put the ECO's logic at a few dozen cells per slice. Its count against the limits is
the ECO netlist's on the routed database, where unchanged logic stays as placed.

Verification
------------

- The reference model has the bit as an option of each slice (``SliceModel(port0_reserve=...)``),
  with its unit tests in ``make check-model``.
- ``make model-eco`` checks the rule in a Murphi model of the slice pipeline and shows that six wrong
  forms of it fail (Model checking of the miss-merge path, Port 0 reserve).
- ``tests/cases/eco_*.txt`` describe a directed test for each counterexample, in the design's sizes,
  for the testbench of the ECO revision.

- ``eco/tests.patch`` adds the reserve's directed tests and those cases to a copy of the top-level
  testbench. ``make eco-bench``, ``make eco-trace`` and ``make eco-bench-fault`` run it, and
  ``doc/eco.rst`` records the results.
