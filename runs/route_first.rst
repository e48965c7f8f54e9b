Routing: first pass
===================

Run route-1 took the cts-5 database through the scan-enable tree, global
routing and detailed routing, with eight threads. Global routing left no
overflow and used 7% of the resources, so the design is not crowded at the
scale of a routing tile.

.. code-block:: text

   [INFO FLW-0955] scan_en tree: 425 buffers in 3 levels, at most 20 loads each.
   Layer   Resource   Demand   Usage (%)   Overflow
   M2       1563420   197549     12.64%    0
   M3       1985331   292478     14.73%    0
   M4       1532373    85525      5.58%    0
   M6       1946112   156932      8.06%    0
   [INFO GRT-0018] Total wirelength: 526084 um
   [INFO GRT-0014] Routed nets: 56358

Detailed routing was slow in its first iterations. The first took 59 minutes and
ended with 14,703 violations, most of them end-of-line keep-outs, shorts and
rechecks on M2, and spacing on M3. The next two still covered a large part of
the block, and the fourth brought the count to eight.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
     - Largest classes
   * - 0
     - 14,703
     - 59
     - M2 eolKeepOut 4,317, M2 Recheck 2,803, M2 Short 1,401
   * - 1
     - 2,212
     - 81
     - M2 eolKeepOut 693, M2 Recheck 375, M3 Recheck 325
   * - 2
     - 1,361
     - 39
     - M2 and M3, as before
   * - 3
     - 35
     - 23
     -
   * - 4 and 5
     - 8
     - 2 and 1
     - M6 spacing to VDD 4, M2 end-of-line keep-out 3, M2 short 1
   * - 6 (stubborn tiles)
     - not finished
     - over 8
     -

The eight violations left after iteration 5 are in two places. Four are M6
spacing between ``net28201`` and the VDD via stacks at y = 203.3 um (x = 153.9
to 160.4 um), where the grid passes M6 on its way from the M5 straps to M8. The
other four are M2 end-of-line and a short between signal nets at (181.3, 182.4)
and (195.3, 203.2). The router's stubborn-tile iterations work on them slowly,
and the run was still in its sixth iteration when this revision was committed,
so there is no routed database, GDS or sign-off run from it. The global route
congestion is low, so the slow first iterations come from local crowding. The
likely cause is pin density on M1 and M2, where 10,321 HB delay cells of the
hold repair sit beside the flops they serve, most of them on the scan chains.
This is not confirmed, because the router reports marker places only from the
fifth iteration on.

For the next run we plan to:

- stitch the chains by clock leaf as well as by location, which removes most of
  the shift-mode delay cells (one for each chain link now),
- cap the detailed route (``DETAILED_ROUTE_END_ITERATION``) near the sixth
  iteration, so that a first GDS and a whole sign-off run come out even with a
  few violations left, and mend those by ECO,
- keep signal wires on M6 clear of the grid's via stacks,
- rebuild the clock tree for the 50 ps clock slew and 400 ps insertion delay.
