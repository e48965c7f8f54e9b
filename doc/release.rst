Andrias-LPM release 1.1
=======================

Release 1.1 hands the ``andrias_lpm`` block to chip integration as a routed
hard block on ASAP7 with its abstract, timing models at SS and FF, netlists,
parasitics and constraints. It replaces release 1.0 (route-6, commit 6eaf650),
whose hold and slew misses the ECO stage now mends. The items that stay open
are listed below with their reasons.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Version
     - 1.1
   * - Release commit
     - 902fea8, at which the release run's ``make signoff`` and ``make views``
       ran; the flow's files are those of 6509865, and the commits after
       902fea8 add only the run's records
   * - Release run
     - eco-2: route-6's routed database (built from a clean clone, synthesis
       to routing on 8 threads) through the ECO stage and the finish in the
       same clone, with no earlier stage rerun (runs/route_sixth.rst)
   * - Sign-off verdict of the release run
     - SIGNOFF PASS: a full ``signoff run --record`` at 902fea8 on the
       release database passed 28 checks (``make signoff`` before it passed
       the same 28 and failed record alone, against route-6's recorded hold
       figure); the own clock checks and the grade's clock transition stay
       open (below)
   * - Grade record of the release run
     - setup at SS +11.6 ps (+38.9 ps without the 6% aging); hold at FF
       +12.5 ps (+18.5 ps without the clock spread); no data pin over 90 ps
       and 1,426 clock pins over 50 ps at SS
   * - RTL
     - frozen at commit 7685279, ``NODE_MACROS`` 12

Building the release
--------------------

The release run starts from a clean checkout of the release commit and uses the
installed tools only:

.. code-block:: text

   make final
   make signoff
   make views
   make grade_record CHECK_ODB=... CHECK_SDC=... CHECK_SPEF=...

``make signoff`` runs the sign-off command and the project's own checks on the
final database. ``make views`` writes the hand-off views from that database
without restarting the flow, and ``make grade_record`` records the grade and
its cost on the same database (the final ODB, SDC and SPEF under
``results/asap7/andrias_lpm/base`` of the build).

Contents
--------

``make views`` writes these files into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``andrias_lpm.gds``
     - Layout
   * - ``andrias_lpm.def``
     - Placed and routed design
   * - ``andrias_lpm.lef``
     - Abstract with the signal pins as placed, the M9 supply straps as pins
       and obstructions on M1 to M8
   * - ``andrias_lpm.v``
     - Gate-level netlist without physical-only cells
   * - ``andrias_lpm_physical.v``
     - Gate-level netlist with every cell
   * - ``andrias_lpm.spef``
     - Extracted parasitics (ASAP7 has one set of rules for every corner)
   * - ``andrias_lpm_func.sdc``, ``andrias_lpm_shift.sdc``
     - Constraints of each mode, written flat as the sign-off reads them
   * - ``andrias_lpm_slow.lib``, ``andrias_lpm_fast.lib``
     - Timing models at SS and FF with the grade's derates of each corner
   * - ``manifest.json``
     - Size and checksum of every view and of the database they came from,
       the commit and any files changed against it

The repository at the release commit carries the rest of the hand-off: the RTL
and testbench, the constraints, the flow and grade scripts, the sign-off
configuration, the plan, the interface note, the integration notes and the run
records. The integration notes give the ports, clocks, resets, scan, power and
outline that the chip needs.

Open items
----------

Every item below stands in ``signoff/pending`` with its figure; none is a
sign-off check.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Clock insertion at SS (own check)
     - 449.2 ps for ``clk`` against 400 ps (443.0 ps on route-4)
     - The register tree's far end from the north clock pin
   * - Clock skew at SS (own check)
     - 143.0 ps between ``clk`` sinks against 120 ps (132.5 ps on route-4)
     - From the memories' clock buffers to the latest register
   * - Clock trunk layers (own check)
     - 12 trunk wires below M6 beyond 1 um (6 on route-4)
     - Short runs near buffer pins
   * - Clock transitions at SS (grade)
     - 1,426 of 8,352 clock pins over the grade's 50 ps, worst 72.0 ps
     - 1,412 of them (route-6) are registers driven directly by a clock
       gate's ICGx4 clone with up to 16 registers; a smaller cluster or a
       stronger gate needs a new tree. The sign-off's clock slew check
       (60 ps at TT) passes

The views' manifest (``build/views/manifest.json``, written by
``scripts/manifest.py``) records commit 902fea8 with no modified file and the
final database's SHA-256 ``ad891bcf...``; the GDS is 80.2 MB and its SHA-256
begins ``88ab9eed``, the LEF 37.7 kB (``1cd00733``), the slow and fast models
124.4 kB (``560a5d64``) and 124.1 kB (``c3f9596c``). The LEF check, the model
check (492 arcs per corner, largest difference -2.2 ps at slow and -1.2 ps at
fast against the block's own timing) and the netlist port check pass on these
views.

The two memories have a single typical Liberty view in the kit, so their
timing, power and IR figures are estimates. The kit has no layout for them, so
they are empty cells in the GDS and are checked by their LEF pins.
