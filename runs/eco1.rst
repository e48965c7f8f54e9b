ECO 1 and release 1.4
=====================

ECO 1 adds the lookup-error interrupt (``IRQ_STATUS.LOOKUP_ERROR``, interface
"Lookup-error interrupt") to release 1.3 as an ECO on its final database (plan,
"ECO 1: lookup-error interrupt"). This record gives the release 1.4 run
(eco1-3) first, then the earlier release run with the ECO's first two passes
and what they taught.

Release 1.4 run
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Checkout
     - clean clone of commit e388a92 with an empty build folder, started at
       10:42; fast-forwarded at 11:45 to 0f34e22 while release 1.3's detailed
       route ran (the ECO scripts' fixes below, the Makefile's cell list for
       the hold step, the plan; no release stage reads them, and the ECO's
       edit step started at 12:31 on them)
   * - Command
     - ``make -j2 signoff NUM_CORES=8 RECORD=1``: release 1.3 from synthesis,
       then ECO 1, with the release's sign-off beside the ECO's build, 10:42
       to 13:47 (3 h 5 min)
   * - Release 1.3, flow and sign-off
     - synthesis to the finish 10:42 to 12:31; final database SHA-256
       ``4394b997...``, the one recorded for release 1.3; SIGNOFF PASS, 27
       checks passed, record written: setup +13.7 ps at SS, hold at FF +11.9
       ps func and +9.7 ps shift, IR 1.25% (8.8 mV), 164.0 mW, 46,987 placed
       cells, port skew 20.0 ps
   * - Release 1.3, own checks
     - scan_shift, xcheck, check_floorplan, check_scan pass; check_clock fails
       trunk layers alone (7 wires below M6 beyond 1 um)
   * - ECO 1 (eco1-3), flow
     - cones rebuilt at 10:45, edit and hold 12:31 to 12:36, route to 13:04,
       finish and SDC to 13:10, on 8 threads
   * - ECO 1, first sign-off
     - in the same command: 26 checks passed; slack, electrical and record
       failed only because the three pending rows of eco1-2's misses had
       nothing under them ("nothing fails under the pending row ...: remove the
       row")
   * - ECO 1, sign-off
     - the rows removed (833ac0c), ``make signoff_eco1 RECORD=1 NUM_CORES=8``
       in the same clone, 14:37 to 15:27 (the cone step ran again, as the
       Makefile it hashes had changed, and gave the same patch; no later stage
       ran again): SIGNOFF PASS, 28 checks passed, record written
   * - ECO 1, own checks
     - scan_shift, xcheck, check_floorplan, check_scan pass (chains of 974 and
       975 flops, one fabric run); check_clock passes insertion (``clk`` 332.7
       ps, ``hclk`` 144.4 ps), skew (50.2 ps, 9.5 ps), SLVT share 5.8% and
       utilization 54.2%, and fails trunk layers alone: 7 wires below M6
       beyond 1 um, 7 before the ECO's route and 7 after (at most 7)
   * - Views and grade record
     - ``make views BUILD=build/eco1/flow`` and ``make check_views`` pass
       (manifest commit 833ac0c, database ``2a3abc5c...``, 492 arcs per
       corner within 2.2 ps); ``make grade_record``: setup +11.7 ps at SS
       (+36.4 ps without aging), hold at FF +12.1 ps (+14.8 ps without the
       spread), worst data pin 86.9 ps of 152,868, worst clock pin 38.0 ps of
       8,927

The tool's lines of the ECO's sign-off:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  electrical   (slew/func/SS: 0 pins over; worst _34180_/C 0.0869 ns)
   PASS  slack        (setup/func/SS 0.011826 ns key_addr[1] to u_lookup.port_addr[1];
                       hold/shift/FF 0.009145 ns u_cmd_fifo.storage[5][13] to storage[6][32]/SI)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      (30 of 30 caught; control 18 of 20)
   SIGNOFF PASS andrias_lpm_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Frozen figures: cells_added 647, cells_removed 209, cells_resized 0,
cells_moved 0, nets_rerouted 25,923; every [frozen] item (ports, pins,
pin_order, outline, placement, clock_tree, M8, M9) with 0 changes beyond its
listed exceptions (209 cells of the replaced cones, 10 new registers).

Steps of eco1-3
~~~~~~~~~~~~~~~

- Cones: as eco1-2, 49 register inputs, 502 logic cells.
- Edit: 208 cells removed, 512 new cells at most 3.0 um from their wanted
  place, chains 974 to 975 with two tail moves, 37 BUFx4 on 9 links over 40
  um (the two 235 um tail moves run over the macro row with 10 each).
- Hold step, functional mode: 88 slew buffers, all in the first round, none
  sized up; in the second round 8 release nets still over 60 ps on
  estimates were left, their new loads already on a slew buffer; no delay
  cell on a changed register input. Shift
  mode: 9 delay cells, every changed link at +31 ps or more on estimates.
- Route: 47,711 nets' wires destroyed, 166 trunk nets kept, 0 router
  violations; 5,997 filler cells put back, 650 under new cells.

Fixes since eco1-2 (commit 0f34e22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An input port's value is taken at its port buffer, followed through the
  port hold repair's single-load delay cells (the 27 ``ahb_hwdata`` ports).
- Long-link buffers: one for every 50 um, the first beside the driver; a link
  whose straight line crosses a macro runs over the macro row.
- Slew step before hold on every net of a new cell's pin (60 ps on estimates
  at the slow corner; release loads stay on their net).
- Shift hold margin for changed links 30 ps on estimates (was 10).

A trial of these scripts on the earlier run's release 1.3 database (rel14,
``da2a6cb3...``), routed and finished the same way, passed slack, electrical
and frozen in a ``signoff run --only slack,electrical,frozen`` before the
release run reached its ECO (setup +11.7 ps, hold +10.2 ps).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (same run)
     - Release 1.4, ECO 1 (eco1-3)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS
     - +13.7 ps
     - +11.8 ps
   * - Hold at FF, func / shift
     - +11.9 / +9.7 ps
     - +12.1 / +9.1 ps
   * - Pins over 90 ps at SS
     - 0 (worst 86.9 ps)
     - 0 (worst 86.9 ps)
   * - IR drop
     - 1.25% (8.8 mV)
     - 1.25% (8.8 mV)
   * - Power, TT
     - 164.0 mW
     - 164.0 mW
   * - Placed cells
     - 46,987
     - 47,425
   * - Registers
     - 7,784
     - 7,794
   * - Wire length
     - 434,712 um
     - 439,289 um
   * - Port skew
     - 20.0 ps
     - 20.0 ps
   * - Coverage, lines / branches
     - 97.7% / 96.1%
     - 97.7% / 96.2%
   * - Trunk wires below M6 (own check)
     - 7
     - 7
   * - Scan chains
     - 973 each
     - 974 to 975

``runs/route.png`` is ECO 1's routed design (eco1-3); ``runs/eco1_fabric.png``
and ``runs/eco1_core.png`` show its new cells, link, slew and delay cells with
their routed nets (other signal nets hidden), by the AHB port with the chain
links over the macro row and by the lookup's return registers
(``eco/eco1/eco1_picture.tcl``).

Earlier release run (eco1-1, eco1-2)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Checkout
     - clean clone of commit 5c183d1 with an empty build folder, started at
       04:03; fast-forwarded while it ran, each time before the stage that
       reads a changed file (04:30 to 9ef2f75: documents, bench patch and
       model; 06:07 to 06:43, to 93f7a32: the ECO configuration and its
       exceptions, the exceptions' generator; no release stage's input
       changed)
   * - Command
     - ``make -j2 signoff NUM_CORES=8``: release 1.3 from synthesis, then
       ECO 1, with the release's sign-off running beside the ECO's build
   * - Release 1.3, flow
     - synthesis to the finish 04:03 to 05:58 (1 h 55 min); final database
       SHA-256 ``da2a6cb3...``, the same as a second clean build of the same
       flow in another folder the same day (``rel13``), and not the
       ``4394b997...`` recorded for release 1.3 in the session that built it
   * - Release 1.3, sign-off
     - SIGNOFF PASS, 29 checks passed, record passed: setup +11.7 ps at SS
       (release 1.3's record: +13.7 ps), hold at FF +12.3 ps func and +10.1 ps
       shift, IR 1.25% (8.8 mV), 164.0 mW, 46,988 placed cells, port skew
       19.9 ps, clock slew 22.3 ps, DRC 0
   * - Release 1.3, own checks
     - scan_shift, xcheck, check_floorplan, check_scan pass; check_clock passes
       all but trunk layers: 5 trunk wires below M6 beyond 1 um (release 1.3's
       record: 7; the two that its ECO stage's route made on
       ``clk_branch_buffer_22_net`` are not in this build)
   * - ECO 1, first pass (eco1-1)
     - edit 05:58 to 06:03, route 06:03 to 06:41, finish to 06:47; SIGNOFF
       FAIL: rtl, equiv and gatesim (eight engine registers, ``alloc_any[0]``
       and ``alloc_first0[6:0]``, and a lookup error in ``test=exhaust`` on the
       final netlist), electrical (a moved chain tail), record (no row yet)
   * - ECO 1, second pass (eco1-2)
     - ``make signoff_eco1 RECORD=1 ECO1_BUILD=build/eco1b/flow`` in the same
       clone at e11f1e8 (fast-forwarded from 93f7a32 between the passes: the scan fixes below, the exceptions for two tail moves), from the ECO's synthesis in a fresh folder;
       synthesis and cones 07:35 to 07:41, edit and hold to 07:44, route to 08:10, finish and SDC to 08:12, sign-off to about 08:50, own checks to 09:08, on 8 threads beside a CI run
   * - ECO 1, second pass, sign-off
     - SIGNOFF FAIL: 27 checks passed (frozen, goals, equiv, rtl, gatesim 24 of
       24, crossings, bench, coverage, mutants, drc, lvs, routing, ir, power,
       clocks among them), record recorded; failed slack (hold at FF in shift
       mode -4.5 ps on the new link ``u_engine.stack_todo[67]`` to
       ``u_error.hold[1]/SI``, one endpoint) and electrical (135 pins over 90
       ps at SS, worst 224.8 ps at ``eco1_scan_buf_10/A``; 27 ``ahb_hwdata``
       ports meet logic with no buffer). Own checks: scan_shift, xcheck,
       check_floorplan, check_scan pass (chains 974 to 975, one fabric run);
       check_clock fails trunk layers alone (6 wires)

First pass: what failed and why
-------------------------------

- Functional change in the engine (rtl, equiv, gatesim). The scan step moved
  a chain link at its first pin, and on eight links that pin was a repair
  buffer (``load_slew*``, ``wire*``) which the link shared with functional
  loads. Moving the buffer's input to the new flop's output moved the
  functional loads with it: ``load_slew34775``, which fed the engine's
  allocation logic from ``u_level[3].u_count.counts.read_addr[2]``, took its
  input from a moved tail flop instead. A comparison of every unchanged
  cell's input connections between the start and the ECO's scan database
  showed it. The link is now moved at the first pin below which it serves
  the chain alone; on the same start the comparison then shows only the 39
  changed register inputs and five buffers that serve the chain alone.
- Transitions and load (electrical). Five tails moved between chains, the
  farthest from chain 1 to chain 7: ``u_engine.merge_dst[2][3]``'s QN drove
  53.5 fF (limit 46.1) and 147 pins were over 90 ps at SS. New core flops
  now go one to a core-only chain, a moved tail goes to the nearest of the
  shortest chains (two moves in place of five), and a changed link over 40 um
  gets BUFx4 buffers, one for every 80 um.
- Record. ``runs/signoff.csv`` had no row for ``andrias_lpm_eco1``; the second
  pass runs with ``--record``.
- The ECO's final SDC, copied from release 1.3's stage SDC, left the new
  synchronizer's first stage without its one-period bound (-463.7 ps in the
  flow's own report). Sign-off reads the project's constraints and was not
  affected; the finish now writes the SDC again (``eco/eco1/eco1_sdc.tcl``).

Steps of the second pass
------------------------

- Cones: 49 register inputs changed (10 new registers, ``irq`` changed in
  value, 38 of the AHB port's registers wider than 16 leaves), 502 logic cells.
- Edit: 208 cells removed with the replaced cones, 512 new cells legalized at
  most 3.2 um from their wanted place, 10 registers on free-running leaves
  (11 to 16 registers each), chains 973 each to 974/975 with two tail moves,
  16 BUFx4 on 8 links over 40 um; 14 delay cells (functional) and 2 (shift)
  from the hold step on placement estimates.
- Route: 47,712 nets routed again, 166 trunk nets kept, 0 router violations,
  0 antenna faults, placement clean; trunk wires below M6 5 before and 6 after
  (a new 2.50 um M3 stub on ``clk_branch_buffer_22_net``); 3,646 filler cells
  put back, 500 under new cells.
- Frozen figures: cells_added 544, cells_removed 209, cells_resized 0,
  cells_moved 0, nets_rerouted 25,411.

Causes of the two misses, read from the reports, and the fixes (run in eco1-3
above):

- Electrical: ``port_source_net`` in ``eco/eco1/eco1_edit.tcl`` takes an input
  port's value from the port buffer only when the port net's one load is a
  BUF; on ``ahb_hwdata`` that load is the port hold repair's HB4 delay cell, so
  the new cone cells were hung on the port net itself (27 ports without a
  buffer, slow edges on those nets). Fix: follow the port net through its
  single-load delay cells to the port buffer's output. The long-link buffers
  stood at 1/(2n) of the link from the driver, so the flop still drove up to 39
  um: put the first buffer beside the driver.
- Slack: the shift-mode hold step kept 10 ps on placement estimates, and the
  routed link ended at -4.5 ps at FF. Fix: the margin of the flow's ECO stage
  for chain links after routing, or a hold step on the extracted database.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 as rebuilt (same run)
     - ECO 1, eco1-2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, electrical)
   * - Setup at SS
     - +11.7 ps
     - +4.6 ps
   * - Hold at FF, func / shift
     - +12.3 / +10.1 ps
     - +12.0 / -4.5 ps
   * - Pins over 90 ps at SS
     - 0
     - 135
   * - IR drop
     - 1.25% (8.8 mV)
     - 1.25% (8.8 mV)
   * - Power, TT
     - 164.0 mW
     - 164.0 mW
   * - Placed cells
     - 46,988
     - 47,323
   * - Registers
     - 7,784
     - 7,794
   * - Port skew
     - 19.9 ps
     - 19.9 ps
   * - Clock insertion / skew, clk (own check)
     - 332.6 / 50.1 ps
     - 332.7 / 50.2 ps
   * - Trunk wires below M6 (own check)
     - 5
     - 6
   * - Scan chains
     - 973 each
     - 974 to 975

The hand-off views of eco1-2 were built (``make views BUILD=build/eco1b/flow``,
manifest commit e11f1e8) and ``make check_views`` passes on them; they are not
released. ``make grade_record`` was not run on eco1-2.

Pictures
--------

The pictures in ``runs/`` are now those of eco1-3 (above).
