Andrias-LPM release 1.2
=======================

Release 1.2 hands the ``andrias_lpm`` block to chip integration as a routed
hard block on ASAP7 with its abstract, timing models at SS and FF, netlists,
parasitics and constraints. It replaces release 1.1 (eco-2, commit 902fea8),
whose clock tree missed the grade's 50 ps clock transition at SS and the
plan's insertion and skew. Both clock trees are now built by the flow's own
script. The one item that stays open is listed below with its reason.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Version
     - 1.2
   * - Release commit
     - 98929be, from a clean checkout of which the release run's ``make
       signoff``, ``make views`` and ``make grade_record`` ran; the commits
       after it add only the run's records and documents
   * - Release run
     - route-7 and eco-3: synthesis to the finish from a clean checkout with
       an empty build folder, ``make signoff NUM_CORES=8`` (runs/route_seventh.rst)
   * - Sign-off verdict of the release run
     - SIGNOFF PASS: a full ``signoff run --record`` at 98929be on the release
       database passed 28 checks (``make signoff`` before it passed the same
       28 and failed record alone, against eco-2's cell area and power)
   * - Own checks of the release run
     - scan_shift, xcheck, check_floorplan and check_scan pass; check_clock
       passes insertion (330.3 ps for ``clk``, 143.5 ps for ``hclk``), skew
       (49.0 ps and 9.1 ps), SLVT share (5.7%) and utilization (54.1%) and
       fails trunk layers (16 wires below M6 beyond 1 um, open below)
   * - Grade record of the release run
     - setup at SS +9.3 ps (+34.0 ps without the 6% aging); hold at FF
       +11.0 ps (+14.1 ps without the clock spread); no data pin over 90 ps
       and no clock pin over 50 ps at SS (worst 36.4 ps of 8,917)
   * - ``signoff run --release``
     - not run, since the trunk-layer target is open
   * - RTL
     - frozen at commit 7685279, ``NODE_MACROS`` 12

Building the release
--------------------

The release run starts from a clean checkout of the release commit and uses the
installed tools only:

.. code-block:: text

   make signoff NUM_CORES=8
   make views
   make grade_record CHECK_ODB=... CHECK_SDC=... CHECK_SPEF=...

``make signoff`` builds every stage from synthesis and runs the sign-off
command and the project's own checks on the final database. ``make views`` writes the hand-off views from that database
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

The item below stands in ``signoff/pending`` with its figure; it is not a
sign-off check.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Clock trunk layers (own check)
     - 16 trunk wires below M6 beyond 1 um, 1.0 to 4.0 um each (12 on route-7
       before the ECO stage, 6 on route-4)
     - M5 runs, joins between two neighbouring pins of one net and stubs
       beside one pin, on the two lowest trunk levels; the detailed router
       takes no layer range for single nets. The later build below has 10

The views' manifest (``build/views/manifest.json``, written by
``scripts/manifest.py``) records commit 98929be with no modified file and the
final database's SHA-256 ``e78c6498...``; the GDS is 79.7 MB and its SHA-256
begins ``f1ddfca1``, the LEF 37.7 kB (``1cd00733``), the slow and fast models
124.4 kB (``bf185a77``) and 124.1 kB (``fcc8e031``). ``make check_views``
passes on these views: the LEF check, the model check (492 arcs per corner,
largest difference -2.2 ps at slow and -1.2 ps at fast against the block's own
timing) and the netlist port check.

The two memories have a single typical Liberty view in the kit, so their
timing, power and IR figures are estimates. The kit has no layout for them, so
they are empty cells in the GDS and are checked by their LEF pins.

Build for release 1.3, not released
-----------------------------------

A clean checkout of commit 627cc7e, whose flow routes the clock trunk on its
own ahead of the other nets and keeps its wires through the ECO stage, was
built with an empty build folder by ``make signoff NUM_CORES=8`` (place-16 to
eco-6, ``runs/route_eighth.rst``). It has 10 trunk wires below M6 against
eco-3's 16 and meets every timing, transition, IR and view target, but its
sign-off ended in SIGNOFF FAIL on drc alone: two markers of rule V1.S.2 (V1
corner-to-corner spacing) at the V1 of two clock gates' leaf nets, which no
earlier build had (28 checks passed, record passed). It is therefore not a
release, ``signoff run --release`` was not run, and release 1.2 above stays the
release. Its views were written and pass ``make check_views`` (manifest
commit 627cc7e, final database SHA-256 ``295a95d6...``, slow model
``158d153b``, fast model ``faaa3c4e``), for comparison only.
