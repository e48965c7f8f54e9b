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

Detailed routing was slow to converge. The first iteration took 59 minutes and
ended with 14,703 violations, most of them end-of-line keep-outs, shorts and
rechecks on M2, and spacing on M3. Each later iteration still covered a large
part of the block.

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

The run was still in its fourth iteration when this revision was committed, so
there is no routed database, GDS or sign-off run from it. The global route
congestion is low, so the cause is local. The likely one is pin density on M1
and M2, where 10,321 HB delay cells of the hold repair sit beside the flops
they serve, most of them on the scan chains. The router's marker report, which
it writes from the fifth iteration on, was not reached, so the places of the
violations were not read.

For the next run we plan to:

- stitch the chains by clock leaf as well as by location, which removes most of
  the shift-mode delay cells (one for each chain link now),
- read the marker places of a capped detailed route (``DETAILED_ROUTE_END_ITERATION``)
  to confirm the cause, and keep the cap so that a first GDS and a whole
  sign-off run come out even with violations left,
- rebuild the clock tree for the 50 ps clock slew and 400 ps insertion delay.
