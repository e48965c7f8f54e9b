Andrias-LPM release 1.5
=======================

Release 1.5 hands the ``andrias_lpm`` block to chip integration as a routed
hard block on ASAP7 with its abstract, timing models at SS and FF, netlists,
parasitics and constraints. It is release 1.4 (release 1.3 with ECO 1) with
ECO 2, made on ECO 1's final database by the scripts in ``eco/`` (plan, "ECO
2: engine count read and register writes in a core reset"): the update
engine reads the count of node *n* for an L1 or L2 pointer with bit 7 set, and
the AHB port refuses writes to ``CMD0``, ``CMD1`` and ``IRQ_ENABLE`` with ERROR
while the fabric sees a core reset (interface, "Resets"). 808 logic cells and
148 slew buffers take the place of 601 cells of the replaced cones, every other
cell where release 1.4 placed it. No port, register or scan chain changes. It
replaces release 1.4 (eco1-3, commit 833ac0c). The one item that stays open is
listed below with its reason.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Version
     - 1.5
   * - Release commit
     - 5f38532, at which the release run built ECO 1 and ECO 2 and ran their
       sign-off, ``make views`` and ``make check_views``, with the exception
       files that ``make eco1_except`` and ``make eco2_except`` wrote in that
       run and the run's ``runs/signoff.csv``, committed after it. The run
       started from a clean checkout of 96fa1ab with an empty build folder
       (``runs/eco2.rst``, "Release 1.5 run")
   * - Release run
     - release 1.3 from synthesis, then ECO 1 (eco1-4) on its final database
       and ECO 2 (eco2-1) on ECO 1's, with the three sign-off configurations
       and the own checks on the three databases, 08:20 to 12:40 on 8 threads
   * - Sign-off verdicts of the release run
     - ``andrias_lpm`` (release 1.3 rebuilt, final database SHA-256
       ``cec876d3...``): SIGNOFF PASS, 27 checks. ``andrias_lpm_eco1``
       (``9e868f24...``): SIGNOFF PASS, 28 checks. ``andrias_lpm_eco2``
       (``a9c69216...``): SIGNOFF PASS, 28 checks; frozen table and goals
       pass with cells_moved 0
   * - Own checks of the release run, on the three databases
     - scan_shift, xcheck, check_floorplan and check_scan pass; check_clock
       passes insertion, skew, SLVT share and utilization and fails trunk
       layers alone (5, 5 and 6 wires below M6 beyond 1 um, open below)
   * - Grade record (ECO 2's database)
     - setup at SS +11.6 ps (+36.2 ps without the 6% aging); hold at FF
       +11.6 ps (+14.9 ps without the clock spread); no data pin over 90 ps
       (worst 86.9 ps of 153,880) and no clock pin over 50 ps at SS (worst
       38.0 ps of 8,927)
   * - DRC draws (ECO 2's database)
     - four: the sign-off's own and ``--seed`` 2, 3 and 4, 220 windows of
       10 um each, each passing
   * - ``signoff run --release``
     - not run, since the trunk-layer target is open
   * - RTL
     - release 1.3's, frozen at commit 7685279 (``NODE_MACROS`` 12), with the
       patches ``eco/eco1/rtl.patch`` and ``eco/eco2/rtl.patch`` applied to a
       copy (``make eco2_src``)

Building the release
--------------------

The release run starts from a clean checkout of the release commit and uses the
installed tools only:

.. code-block:: text

   make -j2 signoff_release signoff_eco1 signoff_eco2 NUM_CORES=8
   make views BUILD=build/eco2/flow VIEWS=build/eco2/views
   make check_views BUILD=build/eco2/flow VIEWS=build/eco2/views VIEW_RTL=build/eco2/src/rtl
   make grade_record BUILD=build/eco2/flow CHECK_ODB=... CHECK_SDC=... CHECK_SPEF=...

The sign-off targets build release 1.3 from synthesis, then ECO 1 on its final
database and ECO 2 on ECO 1's, and run the three sign-off configurations and
the project's own checks on the three final databases (``make signoff`` adds
the derivative). ``make views`` writes the hand-off views from ECO 2's database
without restarting the flow, and ``make grade_record`` records the grade and
its cost on the same database (the final ODB, SDC and SPEF under
``results/asap7/andrias_lpm/base`` of ``build/eco2/flow``).

Contents
--------

``make views`` writes these files into the ``VIEWS`` folder:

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

Release 1.4
-----------

Release 1.4 was ECO 1 (eco1-3) on release 1.3, built from a clean checkout of
commit e388a92 and released at 833ac0c (SIGNOFF PASS, 28 checks; final
database ``2a3abc5c...``; ``runs/eco1.rst``). Its hand-off views are replaced
by release 1.5's. The release 1.5 run rebuilt it on a new build of release 1.3
(eco1-4, SIGNOFF PASS, 28 checks) with the ECO scripts shared by both ECOs;
its frozen exceptions list the same 209 cells.

Release 1.3
-----------

Release 1.3 was eco-9 (route-12), built from a clean checkout of commit
3fc1a90 (SIGNOFF PASS, 29 checks; final database ``4394b997...``; 7 trunk
wires below M6; ``runs/route_ninth.rst``). The release 1.4 run rebuilt it
from synthesis to the same final database. An earlier rebuild on the same day
as ECO 1's first passes (``runs/eco1.rst``) gave ``da2a6cb3...`` (setup
+11.7 ps, 5 trunk wires), and the release 1.5 run ``cec876d3...`` (setup
+13.1 ps, 5 trunk wires), each signed off; the difference between the
rebuilds was not traced.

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
     - 6 trunk wires below M6 beyond 1 um, 1.15 to 6.71 um each, on ECO 2's
       database (5 on release 1.3 and ECO 1 of the same run; 7 on release 1.4)
     - Five M3 to M5 stubs and runs within a few um of a pin of their net,
       left by release 1.3's route where the router mends a via stack or a
       junction, and one M5 run of a kept ``hclk`` trunk net that ECO 2's
       route moved. The detailed router takes no layer range for single nets

The views' manifest (``build/eco2/views/manifest.json``, written by
``scripts/manifest.py``) records commit 5f38532, with ``runs/signoff.csv`` and
the two exception files modified against it (written by the run itself), and
ECO 2's final database SHA-256 ``a9c69216...``; the GDS is 80.9 MB and its
SHA-256 begins ``5abbb461``, the LEF ``1cd00733`` (the same as releases 1.3
and 1.4: no pin moved), the slow and fast models ``4c642987`` and
``4c1c8e48``. ``make check_views`` passes on these views: the LEF check (173
pins on their edges, supply on M9 only), the model check (492 arcs per corner,
largest difference -2.2 ps at slow and -1.2 ps at fast against the block's
own timing) and the netlist port check.

The two memories have a single typical Liberty view in the kit, so their
timing, power and IR figures are estimates. The kit has no layout for them, so
they are empty cells in the GDS and are checked by their LEF pins.

Derivative n14
--------------

The derivative ``andrias_lpm_n14`` (1,792 nodes, plan "Derivative n14") is not
part of this release. Its sources take ECO 1's and ECO 2's patches and its
bench passes at 14 with ECO 2's passes, but its last layout (n14-4,
``runs/n14.rst``) predates ECO 2 and failed sign-off on slew at one
``scan_en`` branch net; it was not laid out again. Its open items stand in
``signoff/pending``.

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
