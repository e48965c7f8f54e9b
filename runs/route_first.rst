Routing and finish: first pass
==============================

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
     - 0
     - 17
     -

Global routing shows little congestion, so the slow first iterations come from
local crowding. The likely cause is pin density on M1 and M2, where the 10,321
HB delay cells of the hold repair sit beside the flops they serve, most of them
on the scan chains. This is not confirmed, since the router reports the places
of its markers only from the fifth iteration on.

The eight violations left after iteration 5 were in two places. Four were M6
spacing between ``net28201`` and the VDD via stacks at y = 203.3 um (x = 153.9
to 160.4 um), where the grid passes M6 on its way from the M5 straps to M8. The
other four were M2 end-of-line and a short between signal nets at (181.3, 182.4)
and (195.3, 203.2). The sixth iteration, on stubborn tiles, took 17 minutes and
cleared them. Detailed routing took 3 h 46 min in all, with a peak of 25.9 GB.

The final stage then filled, extracted and wrote the GDS. Its report, with the
flow's written constraints and the extracted parasitics read at each corner:

.. code-block:: text

   slow: setup WNS -60.2 ps, TNS -1704.9 ps, hold WNS -54.7 ps
   fast: setup WNS 139.7 ps, TNS 0.0 ps, hold WNS -44.4 ps
   count_rsp_value[47]$_DFFE_PP_/D        1213.30 1273.51  -60.21 (VIOLATED)
   u_lookup.port_addr[18]$_DFF_P_/D        494.22  439.50  -54.72 (VIOLATED)
   scan_en_buf_2_424/A            90.00  813.00 -723.00 (VIOLATED)

Setup and hold moved little from the clock tree stage (-57.3 ps and -44.2 ps).
The sign-off timing, which extracts afresh and reads the project's constraints
in each mode, gives a setup slack of -49.7 ps at SS and hold slacks of -37.7 ps
at SS and -33.5 ps at FF in the functional mode, the hold misses on the key port
registers. In shift mode it finds hold misses of -274.4 ps at SS and -168.4 ps
at FF on the D pins of the synchronizers' first stages, from the other clock.
Shift mode captures only the scan inputs, so these paths need an exception of
their own in that mode.
The report lists 2,354 slew misses. Nearly all are on the scan-enable tree,
whose upper levels drive long nets from BUFx4 cells (up to 813 ps), and on the
scan-enable pins behind them. The tree is built just before global routing and
nothing repairs it afterwards, because the flow skips the repair round after
global routing. Scan and four-state runs of the final netlist pass: every chain
shifts 256 bits through 976 to 977 flops, and no control output is unknown
after reset, with 12 cycles from key to result.

For the next run we plan to:

- stitch the chains by clock leaf as well as by location, which removes most of
  the shift-mode delay cells (one for each chain link now),
- size the scan-enable tree's upper levels for the 90 ps slew limit, or run
  the design repair after it,
- keep signal wires on M6 clear of the grid's via stacks,
- rebuild the clock tree for the 50 ps clock slew and 400 ps insertion delay.
