Andrias-LPM release 1.0
=======================

Release 1.0 hands the ``andrias_lpm`` block to chip integration as a routed
hard block on ASAP7 with its abstract, timing models at SS and FF, netlists,
parasitics and constraints. It is made from the best routed database. The block
is not signed off, and the items that stay open are listed below with their
reasons.

This note is a draft. The fields marked *to be filled by the release run* are
taken from the run that builds the release views, and no figure is given for
them until then.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Version
     - 1.0
   * - Release commit
     - *to be filled by the release run*
   * - Release run
     - *to be filled by the release run*
   * - Sign-off verdict of the release run
     - *to be filled by the release run*
   * - Grade record of the release run
     - *to be filled by the release run*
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

Every item below stands in ``signoff/pending``. The figures are those of
route-2 and are renewed by the release run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on route-2
     - Reason
   * - Setup at SS
     - -53.0 ps, 114 of 9,720 endpoints, -2.2 ns in all
     - Worst into the count memories' write data and the update engine's
       clock-gate enables. The gates sit high in the tree, so their clock
       arrives about 200 ps before the registers', and their enables come from
       the core reset's buffer tree. Without the 6% aging the worst path is
       -1.5 ps (grade record of route-2)
   * - Hold at FF
     - -10.4 ps at 22 key port registers, both modes
     - Their clock arrives late, and setup on the same ports leaves no room for
       more delay cells
   * - Port register skew at SS
     - ``key_ready`` 45.7 ps from the mean against 45.45 ps
     - Its register's clock arrives at 375.3 ps against a mean of 421 ps. The
       other 64 ``clk`` and every ``hclk`` port register are within the bound
   * - Transitions at SS
     - 68 pins over 90 ps (26 at TT, 24 at FF), worst 210 ps, one on the
       scan-enable tree (112 ps)
     - The repair before global routing left these nets within the limit on
       placement estimates
   * - Static IR drop
     - 3.17% on VSS and 2.58% on VDD against 2%, worst 22.2 mV
     - The count memories reach the M8 mesh only through their own 0.12 um M5
       straps
   * - DRC, 220 of 1,100 windows
     - 378 markers of M6.W.2 and 32 of V7.M7.EN.1
     - The supply grid's M5 to M8 via stacks pass M6 and M7 without straps
   * - RTL comparison
     - ``count_op_code[1]`` and ``u_engine.bad`` unpaired
     - Route-2's synthesis predates two naming fixes. A synthesized build of
       the present script proves 8,095 of 8,095 registers, and the layout has
       not been rebuilt from it yet
   * - Clock insertion at SS
     - 514.6 ps for ``clk`` against 400 ps
     - Delay buffers at the register tree root balance it against the
       clock-gate branches
   * - Clock skew at SS
     - 120.7 ps between ``clk`` sinks against 120 ps
     - The latest sink is the one that sets the insertion delay, behind the
       same delay buffers
   * - Clock trunk layers
     - 227 trunk wires below M6 beyond 1 um, on M2 to M5
     - Short runs near buffer pins (``clknet_leaf_38_clk`` 2.12 um on M2)

The grade record of route-2 also finds 15 clock pins over the grade's 50 ps at
SS (worst 74.2 ps, at the count memories' clock pins), which the sign-off's
transition check does not report. The release run's grade record gives the
figure for the release.

The two memories have a single typical Liberty view in the kit, so their
timing, power and IR figures are estimates. The kit has no layout for them, so
they are empty cells in the GDS and are checked by their LEF pins.
