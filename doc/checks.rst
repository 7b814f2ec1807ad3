======
Checks
======

The landing checks run in CI, and everything else in ``make signoff`` or ``make test-all``. Only
``SIGNOFF PASS`` from the machine's ``signoff`` command counts as signed off; the project's own
checks cover what that command does not measure.


CI
--

``.ci/run`` installs its packages and runs ``make ci``, which runs the landing checks of
``tests/ci_steps.py`` side by side on 15 cores (``CI_CORES``). Each step is one ``make`` call with its
own thread count. A step starts once the steps it waits for have passed and its threads fit in the
free cores. The flow steps share one thread count, because it is part of each stage's inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 54 8 20

   * - Step
     - Command
     - Threads
     - Waits for
   * - top-mutants
     - ``make mutants-top``: ``signoff run --only mutants`` on the top
     - 6
     -
   * - slice-mutants
     - ``make mutants-slice``: ``signoff run --only mutants`` on the slice
     - 2
     -
   * - top-bench
     - ``make bench-top``: ``signoff run --only lock,design,bench`` on the top
     - 1
     -
   * - top-coverage
     - ``make coverage-top``: ``signoff run --only coverage`` on the top
     - 1
     -
   * - slice-bench
     - ``make bench-slice``: ``signoff run --only lock,design,bench`` on the slice
     - 1
     -
   * - slice-coverage
     - ``make coverage-slice``: ``signoff run --only coverage`` on the slice
     - 1
     -
   * - top-early
     - ``make early-top``: synthesis of the top and ``signoff run --early`` on its netlist
     - 1
     -
   * - top-unit
     - ``make unit-top``: the top's unit bench (its RTL with behavioural slices) at one seed, which
       also checks that every ``scan_out`` bit is low at every ``clk`` edge before scan insertion
     - 1
     -
   * - top-unit-scan-fault
     - ``make unit-top-scan-fault``: the same bench on the top's RTL with its three ``scan_out`` bits
       tied high; passes only if the bench fails
     - 1
     -
   * - slice-unit
     - ``make unit-slice``: the slice's unit benches on its RTL at one seed (install, X-check, and the
       slice with the stub and the real dequantize lane), which also check that every ``scan_out``
       bit is low at every ``clk`` edge before scan insertion
     - 2
     -
   * - slice-unit-scan-fault
     - ``make unit-slice-scan-fault``: the slice bench on the slice's RTL with its four ``scan_out``
       bits tied high; passes only if the bench fails with its ``scan_out`` message
     - 2
     -
   * - slice-place-global
     - ``make place-global-slice``: the slice's synthesis, floorplan, grid and global placement, which
       stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
       unconnected supply
     - 2
     -
   * - slice-place-detail
     - ``make place-detail-slice``
     - 2
     - slice-place-global
   * - slice-early
     - ``make early-slice``: ``signoff run --early`` on the globally placed slice
     - 2
     - slice-place-global
   * - slice-plan
     - ``make check-plan-slice``: floorplan and scan targets on the placed slice
     - 2
     - slice-place-detail
   * - slice-flow-faults
     - ``make flow-faults-slice``: the four flow stops and the plan check, each on a planted fault
     - 2
     - slice-place-detail

Bench, coverage and mutants run as sign-off runs of their own, because one run builds its benches in
turn and starts the mutants only after the bench has passed. Every bench build spends most of its time
in one C++ file, the testbench's main initial block, which is compiled on one core. The bench and
coverage runs therefore get one thread each. The mutant runs rerun the bench for each of about 50
mutants. The top's gets six threads, because its compile takes four and would otherwise wait for its
two proof jobs, and the slice's, whose proofs are short, gets two.

The RTL outputs that are tied to a constant and replaced only in the netlist are the ``scan_out``
bits of both levels, which scan insertion connects to the chains' ends. The sign-off benches also run
on the final netlists, so the unit steps read these ties on the RTL: the top's three in ``top-unit``
(its slices are behavioural models) and each slice's four in ``slice-unit``, both with ``scan_en``
and ``test_mode`` held low. The other constant outputs (``s_axil_bresp``, ``s_axil_rresp``,
``m_axi_arsize``, ``m_axi_arburst``) stay constants in the netlist.

The top's goals are judged only in ``make signoff``, since its die area goal needs a layout and a run
that leaves out a goal's figure fails the whole goals check. The bench still prints the figures of the
other two goals (channel occupancy and hit latency).

Each step writes its log to ``build/ci/logs/STEP.log``. A failing step fails the run, and the last 40
lines of its log are printed; the steps that wait for it are not run and count as failed. A missing
tool fails the run before any step starts, and a step that runs for over an hour is stopped and
fails. The run closes with a table of the steps and their times and a line ``N passed, M failed``.
``tests/ci_steps.py --only STEP`` runs one step and the steps it waits for.

The wall time of a whole ``.ci/run`` on 15 cores is measured apart from the steps' own trial times
and recorded here.

A whole ``.ci/run`` from a clean clone of commit ``fdae8ba`` with an empty HOME took 1,661 s (12 steps
passed; the top's global route ran beside it on the same machine). The longest steps were the
mutant runs (1,648 and 1,570 s), whose bench builds each spend 17 to 20 minutes compiling the
testbench's main initial block on one core.

Other checks
------------

``make signoff`` builds both levels to GDS and runs ``signoff`` in full on the slice and then the
top, the slice's functional ECO and its sign-off, followed by the register bus proof (``make formal-bus``,
about 20 minutes), the mutant proof, ``make equiv`` and the project's own checks on the final views: flat timing, the plan check on the routed databases, the
four-state simulation, the figures check and the scan shift simulation. It runs every part with
``make -k``, so each run and check reports even after another has failed, and it fails if any of them
failed. ``make test-all`` runs the checks that need no layout and are not landing checks. The table
gives where each check outside CI runs. The checks of its first five rows, but for the fault targets
of equivalence and the four-state simulation, were CI steps until CI was cut down to the landing
checks above. So were the top's goals, which only the full sign-off run judges now.

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - Check
     - Target
     - Runs in
   * - Reference model tests and unit benches
     - ``make test``
     - ``make test-all``
   * - Equivalence to the frozen RTL
     - ``make equiv``
     - ``make test-all``, ``make signoff``
   * - Four-state simulation
     - ``make four-state``
     - ``make test-all``, ``make signoff``
   * - Register bus proof
     - ``make formal-bus``
     - ``make signoff``
   * - Equivalence of slice mutants 95 and 102 under the fill rule (21 k-induction tasks, about 70 s)
     - ``make formal-mutants``
     - ``make signoff``
   * - The same proof on a wrong register (refuted at step 264)
     - ``make formal-mutants-fault``
     - by hand
   * - The slice's functional ECO: sign-off (twelve bench runs), all seventeen ECO bench runs, cycle
       traces against the frozen RTL with the bit clear, cell count against the base, scan shift
     - ``make signoff-slice-eco``, ``eco-bench``, ``eco-trace``, ``eco-count-slice``,
       ``scan-shift-slice-eco``
     - ``make signoff``
   * - ECO cell count on a bad input
     - ``make eco-count-slice-fault``
     - by hand
   * - Equivalence, four-state simulation, register bus proof and figures check, each on a bad
       input
     - ``make equiv-fault``, ``four-state-fault``, ``formal-bus-fault``, ``check-figures-fault``
     - ``make test-all``
   * - Full sign-off of both levels (the top's goals included), flat timing, plan check on the routed
       databases, figures check, scan shift simulation
     - ``make signoff-slice``, ``signoff-top``, ``flat-timing``, ``check-plan-final``,
       ``check-figures``, ``scan-shift-slice``, ``scan-shift-top``
     - ``make signoff``
   * - Scan shift simulation on a bad input
     - ``make scan-shift-fault``
     - by hand
   * - Proof behind the function mode's setup false path from ``scan_in``: with ``scan_en`` and
       ``test_mode`` low, ABC's simplification of each final netlist leaves no cell and no output in
       the cone of ``scan_in`` (the slice alone, then the top with each slice as a stub whose outputs
       are free)
     - ``make scan-func-proof``
     - ``make signoff``
   * - The same proof with ``scan_en`` and ``test_mode`` high, which must fail
     - ``make scan-func-proof-fault``
     - by hand
   * - Hand-off views: manifest and SDC read-back, each on a bad input
     - ``make views-manifest-fault``, ``views-sdc-fault``
     - by hand
   * - Murphi models
     - ``make model``
     - by hand

Other targets: ``make place-slice``, ``cts-slice``, ``global-route-slice``, ``route-slice``,
``eco-slice``, ``final-slice`` and the same for the top (the flow; ``THREADS`` sets the thread count, 4
by default, and is part of each stage's inputs, so keep it fixed; the check targets too), and ``make
views`` for the hand-off views of both revisions (``doc/integration.rst``). Results go to ``build/``.

