Andrias-LPM release 1.4
=======================

Release 1.4 hands the ``andrias_lpm`` block to chip integration as a routed
hard block on ASAP7 with its abstract, timing models at SS and FF, netlists,
parasitics and constraints. It is release 1.3 with ECO 1, the lookup-error
interrupt (interface, "Lookup-error interrupt"), made on release 1.3's final
database by the scripts in ``eco/eco1/`` (plan, "ECO 1: lookup-error
interrupt"): 502 logic cells and 10 registers in place of 209 cells of the
replaced cones, every other cell where release 1.3 placed it. The register
map gains ``IRQ_STATUS`` bit 2 and ``IRQ_ENABLE`` bit 2, and ``ID`` reads
0x4C504D02; no port changes. It replaces release 1.3 (eco-9, commit 3fc1a90).
The one item that stays open is listed below with its reason.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Version
     - 1.4
   * - Release commit
     - 833ac0c, at which the release run's ECO sign-off, ``make views``,
       ``make check_views`` and ``make grade_record`` ran; the run started
       from a clean checkout of e388a92 with an empty build folder and was
       fast-forwarded twice, each time before the stage that reads a changed
       file (``runs/eco1.rst``, "Release 1.4 run"). The commits after it add
       the run's records, documents and pictures
   * - Release run
     - release 1.3 from synthesis, then ECO 1 (eco1-3) on its final database:
       ``make -j2 signoff NUM_CORES=8 RECORD=1``, 10:42 to 13:47 (3 h 5 min),
       then ``make signoff_eco1 RECORD=1 NUM_CORES=8`` again after three
       pending rows that nothing failed under were removed
   * - Sign-off verdicts of the release run
     - ``andrias_lpm`` (release 1.3 rebuilt, final database SHA-256
       ``4394b997...``, the one recorded for release 1.3): SIGNOFF PASS, 27
       checks passed. ``andrias_lpm_eco1`` (final database ``2a3abc5c...``):
       see ``runs/eco1.rst``; frozen table and goals pass with cells_moved 0
   * - Own checks of the release run, on both databases
     - scan_shift, xcheck, check_floorplan and check_scan pass (ECO 1: chains
       of 974 and 975 flops, one fabric run); check_clock passes insertion,
       skew, SLVT share and utilization and fails trunk layers alone (7 wires
       below M6 beyond 1 um on both, open below)
   * - Grade record (ECO 1's database)
     - setup at SS +11.7 ps (+36.4 ps without the 6% aging); hold at FF
       +12.1 ps (+14.8 ps without the clock spread); no data pin over 90 ps
       (worst 86.9 ps of 152,868) and no clock pin over 50 ps at SS (worst
       38.0 ps of 8,927)
   * - ``signoff run --release``
     - not run, since the trunk-layer target is open
   * - RTL
     - release 1.3's, frozen at commit 7685279 (``NODE_MACROS`` 12), with the
       patch ``eco/eco1/rtl.patch`` applied to a copy (``make eco1_src``)

Building the release
--------------------

The release run starts from a clean checkout of the release commit and uses the
installed tools only:

.. code-block:: text

   make -j2 signoff NUM_CORES=8
   make views BUILD=build/eco1/flow
   make check_views BUILD=build/eco1/flow
   make grade_record BUILD=build/eco1/flow CHECK_ODB=... CHECK_SDC=... CHECK_SPEF=...

``make signoff`` builds release 1.3 from synthesis, then ECO 1 on its final
database, and runs both sign-off configurations and the project's own checks
on both final databases. ``make views`` writes the hand-off views from ECO 1's
database without restarting the flow, and ``make grade_record`` records the
grade and its cost on the same database (the final ODB, SDC and SPEF under
``results/asap7/andrias_lpm/base`` of ``build/eco1/flow``).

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

Release 1.3
-----------

Release 1.3 was eco-9 (route-12), built from a clean checkout of commit
3fc1a90 (SIGNOFF PASS, 29 checks; final database ``4394b997...``; 7 trunk
wires below M6; ``runs/route_ninth.rst``). Its hand-off views are replaced by
release 1.4's. The release 1.4 run rebuilt it from synthesis to the same final
database and signed it off again. An earlier rebuild on the same day as ECO
1's first passes (``runs/eco1.rst``) gave a different database
(``da2a6cb3...``, setup +11.7 ps, 5 trunk wires), also signed off; the
difference between the two rebuilds was not traced.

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
     - 7 trunk wires below M6 beyond 1 um, 1.15 to 6.71 um each, on release
       1.3 and on ECO 1's database of the release 1.4 run (ECO 1's route kept
       the trunk nets' wires: 7 before and after; 16 on release 1.2)
     - Two M5 runs and five stubs on M3 and M4, each within 3.3 um of a pin
       of its net, where the router mends a via stack or a junction; two of
       them were made by the ECO stage's route, which moved runs of a kept
       trunk net. The detailed router takes no layer range for single nets

The views' manifest (``build/views/manifest.json``, written by
``scripts/manifest.py``) records commit 833ac0c, with ``runs/signoff.csv``
modified against it (the run's own ``--record``), and ECO 1's final database
SHA-256 ``2a3abc5c...``; the GDS is 80.2 MB and its SHA-256 begins
``2d102716``, the LEF ``1cd00733`` (the same as release 1.3's: no pin moved),
the slow and fast models ``3edc4ce1`` and ``552ce921``. ``make check_views``
passes on these views: the LEF check (173 pins on their edges, supply on M9
only), the model check (492 arcs per corner, largest difference -2.2 ps at
slow and -1.2 ps at fast against the block's own timing) and the netlist port
check.

The two memories have a single typical Liberty view in the kit, so their
timing, power and IR figures are estimates. The kit has no layout for them, so
they are empty cells in the GDS and are checked by their LEF pins.

Derivative n14 and release 1.5
------------------------------

Release 1.5 is to add the derivative ``andrias_lpm_n14`` (1,792 nodes, plan
"Derivative n14") beside releases 1.3 and 1.4, from one ``make signoff`` of a
clean checkout that rebuilds all three. It is not made. The derivative's bench,
coverage and mutants pass at 14, its first full pass (n14-1) passed DRC, LVS,
IR, clocks, crossings and gate-level runs but failed sign-off on setup, slew,
structure and the two comparisons, and the fixes that followed (ECO
preparation and net-name step, ``runs/n14.rst``) have not yet been carried
through a sign-off run of their own. The open items stand in
``signoff/pending``. Release 1.4 stays the released block, and no clean-checkout
release run of the three configurations has been made.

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
