Fourth pass: place-13, cts-8, route-4
=====================================

Route-4 is built from a clean clone of commit 88a8afc: synthesis, floorplan,
placement, clock tree, routing and finish, on 8 threads to the tree and 12
for routing and finish. Against route-2 it carries the fixed outline, the
M6 and M7 straps under the M8 mesh, the clock gates cloned to their
register clusters, the chains re-stitched by clock leaf after the tree, the
repair after global routing, and the key and result port registers held
beside their west-edge pins through global placement.

A third pass (place-12, cts-7, route-3, from commit 3ecaaa2 without the port
anchors) reached a routed database; its reports were not kept, and the only
figures that survive are those quoted below from its own final report.

Placement and clock tree
------------------------

Place-13: 41,748 cells, 53.2% utilization, no congested routing cell in the
global route estimate. The 65 port registers were anchored and released with
the 1,193 stage registers. The placement report's -2,362 ps comes from the
scan inputs, which the flow's constraints put on the core clock.

Cts-8 cloned 212 clock gates into 539 ICGx4 and re-stitched the chains by
leaf (5,175 leaf changes before, 679 after, one lockup latch). Placement
estimates, from the stage's log:

.. code-block:: text

   before repair, slow: setup WNS -268.5 TNS -221567.1, hold WNS -141.5 ps
   after repair, slow: setup WNS -38.6 TNS -1432.4, hold WNS -31.3 ps
   after repair, fast: setup WNS 128.2 TNS 0.0, hold WNS -45.7 ps
   shift after repair, chain paths alone: hold +17.7 ps slow, +5.0 ps fast

420 functional and 232 shift-mode hold cells (route-2: 878 and 7,802).
``make check_clock`` on 4_cts.odb (platform wire estimate): clk insertion
656.6 ps, skew 228.3 ps, port registers 581.3 to 656.6 ps at SS, the latest
sinks of the tree.

A port branch (``flow/port_balance.tcl``, not in the flow) was tried on this
tree: each group of 13 port registers on a buffer of its own, fed from the
tree net within 100 um that brings it nearest the mean. Only leaf nets lie
within reach of the west edge, and the best feed left the groups 122 to
183 ps after the mean (446.7 ps) on placement estimates. Extraction changed
the picture (below), so the script stays out until a trunk net reaches the
west edge.

Routing and finish
------------------

Before global routing 64 delay cells went on the input ports; 41 pins stayed
below the 20 ps margin, since setup at SS allows no more there. The
scan-enable tree took 440 buffers in three levels. Global routing left no
overflow (M2 15.5%, M3 18.6%, M6 8.8% of resources). Repair on the global
route's parasitics fixed 214 slew misses with 372 buffers, and setup repair
ended at +0.1 ps; hold repair inserted 151 cells and stopped at -31.8 ps at
``u_lookup.port_valid``.

At global route the key port register's branch sat 16 ps before the
reference register at SS but 95 ps after it at FF (286.6 against 191.5 ps):
its leaf drives a long wire to the registers, whose delay scales little
between corners, while the reference register's branch ends in a clock gate.
The input window then asks for at most 252 ps of path at SS and at least
109 ps at FF, which no delay cell gives.

Detailed routing: 12,257, 1,436, 846, 49 and 0 violations in 25 min 29 s on 12
threads (route-3: 1 h 08 min; route-2: 2 h 11 min).

The flow's final report on the extracted database:

.. code-block:: text

   slow: setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 9.7 ps
   fast: setup WNS 155.5 ps, TNS 0.0 ps, hold WNS -21.8 ps
   max slew at SS: 13 pins over 90 ps; scan_out[0] 186.3, scan_out[2] 155.1,
   scan_out[1] 143.3, five gate inputs 109.3 to 111.8, five more 90.3 to 99.3

Route-3's final report, for comparison: setup +1.5 ps at SS, hold -31.0 ps
at FF at the same registers, 51 slew pins over at SS.

Own checks on route-4 (``make signoff``, extracted)
---------------------------------------------------

.. code-block:: text

   FAIL  trunk_layers   120 trunk nets, 6 wires below M6 beyond 1 um
                        (worst clknet_4_3_0_clk_regs 2.79 um on M3)
   FAIL  insertion_clk  slow 443.0 ps over 6819 sinks (400 ps at most)
   FAIL  skew_clk       slow 132.5 ps (120 ps at most)
   INFO  port_spread_clk slow 29.1 ps, 380.5 to 409.5 ps; fast 22.2 ps, 229.8 to 252.0 ps
   PASS  insertion_hclk slow 187.0 ps; skew_hclk 30.3 ps
   PASS  slvt_share 4.0%; utilization 53.8%
   check_floorplan, check_scan, scan_shift, xcheck: 0 failures

Sign-off
--------

``make signoff BUILD=build/r4 RECORD=1 NUM_CORES=14`` from the working tree of
commit 88a8afc. The build folder of that tree had no grade file, so every
check that reads the project's SDC stopped; the Makefile now builds the grade
before sign-off. The rest of that run:

.. code-block:: text

   PASS  lock size placement structure design bench coverage grid equiv lvs
         macros routing gatesim mutants goals
   FAIL  rtl   6 of 7: every item passed; the pending row from route-2 is obsolete
   FAIL  drc   3 of 4: every item passed; the pending row from route-2 is obsolete
              (220 of 1,100 windows; no M6.W.2 or V7.M7.EN.1 marker)

The timing, power and IR checks were then run alone (``signoff run --only
parasitics,slack,clocks,electrical,sdc,exceptions,constrained,corners,crossings,power,ir``,
12 threads, 24 min):

.. code-block:: text

   PASS  crossings corners constrained exceptions sdc power
   OPEN  slack       34 of 36: setup +5.1 ps at SS; hold/func/FF and hold/shift/FF
                     -15.6 ps, key_valid to u_lookup.port_valid (9 and 12 endpoints)
   OPEN  clocks      15 of 16: port_skew/func/SS/clk 51.1 ps (45.45 at most),
                     result_nexthop[11] at 376.7 ps, mean 325.6 ps; 18 of 65 over
   OPEN  electrical  13 of 19: 13 pins over 90 ps at SS, 10 at TT, 7 at FF,
                     worst scan_out[0] 186.3 ps
   OPEN  ir          drop/VSS 2.7059 % (18.9 mV), drop/VDD 2.5549 % (17.9 mV),
                     at u_level[2].u_count.counts.regfile
   figures: power_mw=158.45 setup_slack_ns=0.005068 hold_slack_ns=-0.015592

Views
-----

``make views`` and ``make check_views`` on route-4: LEF outline, 173 pins,
sides, layers, M9 supply pins and obstructions pass; 492 arcs at slow
(largest difference -2.3 ps) and at fast (-1.3 ps) within 10 ps; both
netlists' 26 ports match the RTL.

What is open
------------

- Hold at FF at the key port registers: the port branch must end at the same
  kind of stage as the reference register at both corners, or the registers
  need a trunk net of their own out to the west edge.
- Slew at ``scan_out[0..2]``: the chain tails chosen by the re-stitch drive
  the port over a long wire; the tail's port buffer needs to move with it.
- IR: the count memories' own M5 straps.
- Clock insertion 443.0 ps and skew 132.5 ps against 400 and 120 ps, and six
  trunk wires below M6.
