=================================
Equivalence to the frozen RTL
=================================

Timing closure may restructure the RTL, but it must never change cycle behaviour. The RTL of
``rtl/common``, ``rtl/slice`` and ``rtl/top`` is frozen at one commit, and ``rtl/FROZEN`` holds that
commit's hash, because a tag does not travel with the branch. Every later revision of the RTL (the
revised RTL) is checked against it in two ways. A formal proof matches every register by name and proves
each register's next-state cone, and the top-level testbench must produce the same cycle trace as the
frozen RTL.

``make equiv`` runs both checks. It fails when the frozen commit is missing from the repository, when a
compare point is unmatched or unproved, when a proof step times out, and when a trace differs.


Compare points and cone proofs
==============================

We follow the flow of *A Methodology for Validation of Microprocessors using Equivalence Checking*,
Section 2. Each revision is read and cut into logic cones bounded by registers, ports and black boxes.
The compare points are matched by name, and each matched point is proved.

- **Read.** ``equiv/prepare.tcl`` elaborates a revision with ``read_slang -D SYNTHESIS
  --ignore-assertions``, then runs ``proc``, ``flatten``, ``memory_collect`` and ``memory_map``. No
  ``opt`` pass runs, so every register keeps the hierarchical name of its RTL variable (for example
  ``u_control.u_arbiter.port1_first``), and memories become registers named by element.
- **Match.** ``equiv/compare_points.py`` lists the register bits and ports of both revisions. A register
  bit is matched when one of its names, including the names it takes on module ports, is a register in
  both revisions with the same width. Every other named wire goes on the ``equiv_make`` blacklist, so only
  compare points cut the cones. An unmatched register, output or input, a width difference, a register
  without a name, and a register whose clock (``clk``, ``ctrl_clk`` or a named gated clock) differs are
  failures, and each is listed.
- **Verify.** ``equiv/prove.tcl`` builds the ``equiv_make`` module and merges cells of the two revisions
  that have the same type and the same inputs (``opt_merge``). Logic that a restructuring left alone is
  thereby proved without SAT, and ezSAT sees only the cones that differ. ``equiv_simple`` then proves each
  compare point from the compare points one cycle back, ``equiv_induct`` takes whatever is left, and
  ``equiv_status -assert`` closes the step.
- **Debug.** A failed point is printed by name, with the full list in
  ``build/equiv/<level>/failures.txt``.

A point that ``equiv_simple`` or ``equiv_induct`` leaves open fails the check, as does a point without an
``$equiv`` cell. Each Yosys step runs under a time-out of 480 s (``EQUIV_TIMEOUT``), and a time-out
fails the level.

.. list-table:: Levels of the proof
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Contents
     - Black boxes
   * - ``erc_slice``
     - the whole slice, flat
     - ``fakeram_256x128``, ``ICGx1_ASAP7_75t_R``
   * - ``erc_top``
     - the top, flat except the slices
     - ``erc_slice``, ``fakeram_256x128``, ``ICGx1_ASAP7_75t_R``

The two levels together cover each module once, and they run in parallel.


Black boxes
===========

A black box instance is cut out of both revisions with ``expose -evert``. Its input pins become outputs
of the design, so they are compare points with cones of their own (for example
``u_tag_ram.u_macro.addr_in``). Its output pins become inputs shared by both revisions.

- **SRAM macro** ``fakeram_256x128``. It has no RTL, only its Liberty and abstract views, and it is the
  same macro in both revisions. Its read and write behaviour is a property of the macro, checked apart
  from the logic around it, as the memory blocks are in *A Property Checking Approach to Microprocessor
  Verification using Symbolic Simulation*, Section 4.
- **Clock gate** ``ICGx1_ASAP7_75t_R``. It is a library cell with a latch. Its enable and scan enable are
  compare points, and the register clock check above catches a register that moves to another gate.
- **Slice** ``erc_slice`` at the top level. It is proved at its own level and is a hardened macro in the
  top's netlist too.

Both views are read from the kit's Liberty files, so the two revisions see the same pins.


Trace comparison
================

The formal proof says nothing about the macro and the clock gate, and it assumes that matched registers
start equal. The testbench trace covers both. The introduction chapter of the thesis on pipelined
processor validation, Section 1.2.1 (Trace Equivalence), compares the simulation traces of two
implementations. Our requirement is stricter, because the trace must stay unchanged cycle for cycle, so
we compare the traces line by line.

The testbench prints the trace as lines that begin with ``CYCLE`` when it gets ``+cycle_trace``, since a
bench that sign-off runs writes no file. Without the plusarg it behaves as before.
One line is written for each transfer on a port, and each line begins with the ``clk`` edge number.
Lines of one edge come from two clock blocks, so ``equiv/make_trace.sh`` sorts them.

.. list-table:: Trace lines
   :header-rows: 1
   :widths: 20 80

   * - Channel
     - Fields
   * - ``lookupP``
     - key and tag of an accepted lookup on port P
   * - ``responseS``
     - port, tag, last, err, keep and data of a beat on channel S. Lanes outside ``keep`` and error beats
       show zero data, because the specification leaves them undefined.
   * - ``ar``, ``r``
     - AXI4 address (addr, len, id, size, burst) and read beat (id, resp, last)
   * - ``axil``
     - AXI4-Lite aw, w, b, ar and r transfers with their fields

We trace the ``latency`` and ``formats`` runs, 1,073 and 7,649 lines. They touch every response
channel, both lookup ports, every format, misses, fills and register writes. The ``workload`` run would
add 3.2 MB to the repository, so it is not traced.

The reference traces are ``tests/cases/frozen_trace_latency.txt`` and
``tests/cases/frozen_trace_formats.txt``. ``make equiv-reference`` writes them from the commit in
``rtl/FROZEN``, simulated by this checkout's testbench. Their first line names the commit and a hash of
the testbench. ``make equiv`` fails with a request to regenerate them when either differs, so a
testbench change never shows up as an RTL difference.

The testbench is built with Verilator at ``-O0``, which takes about 75 s on two threads where ``-O1``
took about 7 minutes. It runs with ``+verilator+seed+1`` and zero initial values, as in the sign-off
run of the testbench.


Results
=======

``make equiv`` with ``rtl/FROZEN`` at ``a8c1ed72`` against the working tree of the same RTL (commit
``d372c06``'s bench):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Register bits
     - Output bits
     - Proved
     - Unproved
     - Unmatched
     - Proof time
   * - ``erc_slice``
     - 8,500
     - 1,123
     - 9,623
     - 0
     - 0
     - 8 s
   * - ``erc_top``
     - 7,442
     - 5,554
     - 12,996
     - 0
     - 0
     - 1 s

Both traces were identical (1,073 lines for ``latency``, 7,653 for ``formats``). The whole target
took 39 s, 38 s of which was the testbench build, with at most four threads.

An earlier run of ``equiv/check.sh`` with ``rtl/FROZEN`` set to ``abfde396`` against ``1b6e82fb``, a
revision that rewrites the rotator's scale and bias select and the descriptor length write, proved
every compare point at both levels (20 s and 5 s), without comparing traces.

``make equiv-fault`` copies ``rtl/`` to ``build/equiv/fault`` and changes the next state of the
round-robin register ``port1_first`` in ``erc_slice_arbiter.sv``, so that a port 1 grant no longer
clears it. The target passes only when the check fails, names that register and sees a trace differ:

.. code-block:: text

   erc_slice: proved 9622 (9622 by cone, 0 by induction), unproved 1, unmatched 0
   erc_slice: UNPROVED register u_control.u_arbiter.port1_first[0]
   erc_top: PASS
   trace: FAIL, +test=latency differs from the frozen RTL in 64 lines; first difference:
   170c170
   < 633 ar addr 100002000320 len 0 id 0 size 5 burst 1
   ---
   > 633 ar addr 100002000220 len 0 id 0 size 5 burst 1
   trace: FAIL, +test=formats differs from the frozen RTL in 13937 lines; first difference:
   equiv: FAIL in 104 s
   equiv-fault: PASS, the proof names port1_first and 2 trace(s) differ

Note that the testbench itself passed both faulty runs, so it does not check the order in which a slice
serves its two ports. Only the proof and the trace comparison saw the change.

A register renamed in a scratch copy (``port1_first`` to ``port1_priority``) was reported as unmatched
in both revisions, and the 142 cones that read it stayed unproved. That proof took 372 s of the
480 s time-out.


Limits
======

- Registers are matched by name only. A retimed, split or renamed register is a failure, and no rule
  file maps names yet.
- A cone proof assumes that matched registers hold equal values, and the reset values are inside the
  cones. Nothing proves that the revisions start in equal states, apart from the trace runs.
- Data lanes outside ``keep`` are not compared in the trace, and only two runs are traced.
- A rewritten cone with wide arithmetic may need more SAT time than the time-out allows. The check
  then fails, and never passes.
