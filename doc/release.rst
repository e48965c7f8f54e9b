Andrias-LPM release 1.3
=======================

Release 1.3 hands the ``andrias_lpm`` block to chip integration as a routed
hard block on ASAP7 with its abstract, timing models at SS and FF, netlists,
parasitics and constraints. It replaces release 1.2 (eco-3, commit 98929be).
The clock trunk is now routed first and alone, which takes the trunk wires
below M6 from 16 to 7; routing obstructions over the clock gates' own V1 cuts
keep the router's cuts clear of them; and the ECO stage no longer lets its
setup repair take back the key port paths' hold delay cells. The one item that
stays open is listed below with its reason.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Version
     - 1.3
   * - Release commit
     - 3fc1a90, from a clean checkout of which the release run's ``make
       signoff``, ``make views``, ``make check_views`` and ``make
       grade_record`` ran; the commits after it add the run's records and
       documents, the renewed ``runs/signoff.csv``, and the listing script
       ``scripts/cell_cuts.tcl`` with its make target, which no stage of the
       flow reads
   * - Release run
     - place-17, cts-16, route-12 and eco-9: synthesis to the finish from a
       clean checkout with an empty build folder, ``make signoff
       NUM_CORES=8``, 2 h 26 min (runs/route_ninth.rst)
   * - Sign-off verdict of the release run
     - SIGNOFF PASS: 29 checks passed, record passed against release 1.2;
       then, on the same database, a full ``signoff run --record`` (SIGNOFF
       PASS, 28 checks, ``runs/signoff.csv`` renewed) and drc on three more
       draws of 220 windows (``--seed`` 2, 3 and 4), each passing
   * - Own checks of the release run
     - scan_shift, xcheck, check_floorplan and check_scan pass; check_clock
       passes insertion (332.6 ps for ``clk``, 144.4 ps for ``hclk``), skew
       (50.1 ps and 9.3 ps), SLVT share (5.9%) and utilization (54.1%) and
       fails trunk layers (7 wires below M6 beyond 1 um, open below)
   * - Grade record of the release run
     - setup at SS +13.5 ps (+38.0 ps without the 6% aging); hold at FF
       +11.9 ps (+15.1 ps without the clock spread); no data pin over 90 ps
       (worst 86.9 ps) and no clock pin over 50 ps at SS (worst 38.0 ps of
       8,917)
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

ECO 1 (not released)
--------------------

ECO 1, the lookup-error interrupt, was built on release 1.3's final database
in the release run of ``runs/eco1.rst`` (clean clone of 5c183d1, ``make -j2
signoff NUM_CORES=8``, which also rebuilt release 1.3 and signed it off again:
SIGNOFF PASS, 29 checks). Its configuration ``andrias_lpm_eco1`` ended in
SIGNOFF FAIL on slack (shift hold -4.5 ps at FF on one new chain link) and
electrical (135 pins over 90 ps at SS), with the frozen table, equivalence,
RTL, gate-level runs, bench, DRC and LVS passing. Release 1.4 is therefore not
made, and release 1.3 stays the released block. The rebuilt release 1.3 has
final database SHA-256 ``da2a6cb3...``, not the ``4394b997...`` recorded
below, with setup +11.7 ps in place of +13.7 ps and 5 trunk wires in place of
7; its sign-off and record pass.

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
     - 7 trunk wires below M6 beyond 1 um, 1.15 to 6.71 um each (5 on
       route-12 before the ECO stage; 16 on release 1.2)
     - Two M5 runs and five stubs on M3 and M4, each within 3.3 um of a pin
       of its net, where the router mends a via stack or a junction; two of
       them were made by the ECO stage's route, which moved runs of a kept
       trunk net. The detailed router takes no layer range for single nets

The views' manifest (``build/views/manifest.json``, written by
``scripts/manifest.py``) records commit 3fc1a90 with no modified file and the
final database's SHA-256 ``4394b997...``; the GDS is 79.5 MB and its SHA-256
begins ``2ef49a46``, the LEF 37.7 kB (``1cd00733``), the slow and fast models
124.4 kB (``86fa4339``) and 124.1 kB (``d32f6205``). ``make check_views``
passes on these views: the LEF check (173 pins on their edges, supply on M9
only), the model check (492 arcs per corner, largest difference -2.2 ps at
slow and -1.2 ps at fast against the block's own timing) and the netlist port
check.

The two memories have a single typical Liberty view in the kit, so their
timing, power and IR figures are estimates. The kit has no layout for them, so
they are empty cells in the GDS and are checked by their LEF pins.

Earlier releases and builds
---------------------------

Release 1.2 was eco-3 (route-7), built from a clean checkout of commit 98929be
(SIGNOFF PASS, 28 checks; 16 trunk wires below M6). Its sign-off drc read 220
of the die's 1,100 windows. A walk of its routed V1 cuts (``make cell_cuts``)
found seven router cuts 18.0 nm from a clock gate's own cut, all aligned with
it (dx 0), and none of the corner-to-corner kind that failed on eco-6; its
other windows were not checked by any deck.

A clean checkout of commit 627cc7e was built for release 1.3 first (place-16
to eco-6, ``runs/route_eighth.rst``): 10 trunk wires below M6, every timing,
transition, IR and view target met, but its sign-off ended in SIGNOFF FAIL on
drc alone: two markers of rule V1.S.2 (V1 corner-to-corner spacing) where the
router had put its V1 on the M1 finger of a clock gate's CLK pin, 18.4 and
20.6 nm from the cell's own cut. It was not released; the cause and its fix
are in ``runs/route_ninth.rst`` (design review C18).
