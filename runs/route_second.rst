Second pass: place-11, cts-6, route-2
=====================================

Route-2 is the flow of commit 4151f0a. Its synthesis is that of commit
58ef54a, which maps register arrays to flip-flops first and keeps state
encodings. The two later naming fixes of synthesis (``-nordff`` and the copy
unit's constant bit) came after its placement, so its final netlist still has
the two unpaired registers that ``runs/gate_level.rst`` lists.

Placement and clock tree
------------------------

Place-11 held 41,749 cells at 53.2% utilization, and with the project's
constraints and ideal clocks it read -1.6 ps of setup at SS (TNS -5.8 ps). The
placement report's own figure (-2,365 ps) comes from the constraints that the
flow writes before the chains are stitched, which put every scan input on the
core clock.

The clock tree (cts-6) hung the memories' clock pins on BUFx16f buffers beside
the nearest leaf buffer. Repair after the tree ended far worse than on
place-10:

.. code-block:: text

   before repair, slow: setup WNS -254.2 TNS -44837.7, hold WNS -120.2 ps
   after repair, slow: setup WNS -113.5 TNS -11194.6, hold WNS -45.7 ps
   after repair, fast: setup WNS 98.6 TNS 0.0, hold WNS -35.1 ps

The worst endpoints are clock-gate enables in the update engine, among them
the gates of the stack registers and of ``mem_return``. The gates sit high in
the tree, so their clock arrives about 200 ps before the registers'
(292 ps against 501 ps at SS), and the enables come from ``core_reset``
through its buffer tree. The placement with ideal clocks did not see this.
These paths were not among the worst of route-1, whose synthesis mapped the
arrays later and recoded the state machines. Which of the two changes brought
the reset into these enables is not known yet. The tree took 878 functional and
7,802 shift hold cells, and the shift chains hold with +42.6 ps at SS and
+19.9 ps at FF.

Global and detailed routing
---------------------------

Before global routing, the new hook put 24 delay cells on hold misses from the
input ports (41 pins stay below the 20 ps margin, because setup allows no more
delay there), built the scan-enable tree of 420 buffers in two levels and
repaired it with ``scan_en`` free (148 buffers on 44 nets), and repaired the
functional slew misses (191 buffers on 106 nets). Global routing, with M2 and
M3 adjusted to 0.5 and 0.4, left no overflow and moved wire from M2 to M4 and
M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - route-1 demand
     - route-2 demand
   * - M2
     - 197,549
     - 162,949
   * - M3
     - 292,478
     - 284,468
   * - M4
     - 85,525
     - 115,745
   * - M7
     - about 0
     - 20,652

Detailed routing on 11 threads took 2 h 11 min against 3 h 46 min for route-1
on 8, and reached 0 violations after seven iterations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
   * - 0
     - 11,948
     - 37
   * - 1
     - 1,682
     - 53
   * - 2
     - 989
     - 23
   * - 3
     - 21
     - 13
   * - 4 to 6
     - 2, 2, 0
     - 5

The first iteration still found most violations on M2 (eolKeepOut 3,876,
Recheck 2,292, Short 821) and M3 (Recheck 1,552, spacing 580).

Finish and sign-off
-------------------

The flow's final report, with each corner's extracted parasitics, read setup
-62.9 ps at SS (TNS -3.4 ns) and hold +12.1 ps at SS and -12.4 ps at FF, against
-60.2 ps and -54.7 / -44.4 ps for route-1. ``make signoff`` then ran every check
on route-2 in under an hour on 14 threads.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
     fail setup/func/SS: -0.053003 ns, count_rsp_value[21] to
          u_level[2].u_count.counts.regfile/wdata_in[63]; 114 of 9720 endpoints miss
     fail hold/func/FF: -0.010436 ns, key_addr[5] to u_lookup.port_addr[5]/D; 22 of 9700
   OPEN  clocks       15 of 16 items passed
     fail port_skew/func/SS/clk: 0.045709 ns (at most 0.04545), key_ready at 0.3753, mean 0.421
   OPEN  electrical   13 of 19 items passed
     fail slew/func/SS: 68 pins over; worst ...ram.write_data[23]/D 0.2103 ns (at most 0.09)
   OPEN  ir           drop/VSS 3.1747 %, drop/VDD 2.5783 % (at most 2), at the count register files
   OPEN  drc          M6.W.2 378, V7.M7.EN.1 32, at the supply grid's M5 to M8 via stacks

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup at SS, sign-off (ps)
     - -49.7
     - -53.0
   * - Hold, sign-off, SS / FF (ps)
     - -37.7 / -33.5
     - met / -10.4
   * - Shift-mode hold (ps)
     - -274.4
     - met at SS and TT, -10.4 at FF (key ports)
   * - Slew misses at SS
     - 2,354
     - 68
   * - Gate-level bench
     - every run fails
     - 20 of 20 items
   * - Detailed routing
     - 3 h 46 min, 8 threads
     - 2 h 11 min, 11 threads

The own checks on the final database pass for scan shift, four-state reset,
latency, SLVT share (2.3%) and utilization (54.8%), and fail for clk insertion
(514.6 ps), skew (120.7 ps) and 227 trunk wires below M6.

``runs/route2_reports.txt`` holds excerpts of the sign-off reports: the worst
setup path at SS, the worst hold path at FF, the first slew misses and the own
clock check.
