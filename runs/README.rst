Runs
====

Each row is one run of the flow on the full design at ``NODE_MACROS`` 12 and a
0.909 ns core clock. Timing is setup at SS with the aged derates, scan flops,
clock gates, OCV and uncertainty, with ideal clocks before the clock tree. Hold,
DRC and routing figures exist only for runs that reached those stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - place-1
     - detailed placement
     - -380.5
     - -20,166
     - not timed
     - 0
     - not run
     - 104,030
     - place_stage_pull
   * - place-2 to 4
     - global placement, failed
     -
     -
     -
     -
     -
     -
     - place_stage_pull
   * - place-5
     - detailed placement
     - -304.7
     - -17,803
     - not timed
     - 0
     - not run
     - 104,238
     - place_stage_pull
   * - place-6
     - detailed placement
     - -307.9
     - -12,149
     - not timed
     - 0
     - not run
     - 104,329
     - place_stage_pull
   * - place-7
     - detailed placement
     - -1,035
     - -188,406
     - not timed
     - 0
     - not run
     - 104,628
     - place_stage_pull
   * - place-8
     - detailed placement
     - -112.3
     - -16,094
     - not timed
     - 0
     - not run
     - 104,329
     - place_anchors
   * - place-9
     - detailed placement and setup repair
     - -3.5
     - -93.7
     - not timed
     - 0
     - not run
     - 104,329
     - place_anchors
   * - cts-3
     - clock tree and repair, on a placement without the stage anchors
     - -209.9
     - -49,158
     - -82.8 SS, -116.5 FF
     - not run
     - not run
     - 104,238
     - (this table)
   * - place-10
     - detailed placement and setup repair, inputs of commit 8c793b3
     - -3.5
     - -93.7
     - not timed
     - 0
     - not run
     - 104,329
     - cts_hold
   * - cts-4
     - clock tree, repair and shift-mode hold repair, on place-10
     - -63.5
     - -2,717
     - -23.2 SS, -40.2 FF; shift stopped at -76
     - not run
     - not run
     - 104,329
     - cts_hold
   * - cts-5
     - clock tree and repair with the HB delay cells, on place-10
     - -57.3
     - -3,001
     - -44.2 SS, -43.1 FF; shift +37.8 SS, +19.8 FF
     - 0 (global route of route-1)
     - not run
     - 104,329
     - cts_hold
   * - route-1
     - detailed routing, fill, extraction and GDS, on cts-5
     - -60.2
     - -1,705
     - -54.7 SS, -44.4 FF
     - 0
     - 0 router violations after 7 iterations
     - 104,329
     - route_first
   * - place-11
     - detailed placement and setup repair, flow of commit 4151f0a
     - -1.6
     - -5.8
     - not timed
     - 0
     - not run
     - 104,329
     - route_second
   * - cts-6
     - clock tree, repair and shift-mode hold repair, on place-11
     - -113.5
     - -11,195
     - -45.7 SS, -35.1 FF; shift +42.6 SS, +19.9 FF
     - 0 (global route of route-2)
     - not run
     - 104,329
     - route_second
   * - route-2
     - input hold cells, scan-enable tree and design-rule repair, routing, fill, extraction and GDS, on cts-6
     - -62.9
     - -3,412
     - +12.1 SS, -12.4 FF
     - 0
     - 0 router violations after 7 iterations (2 h 11 min)
     - 104,329
     - route_second
   * - place-13
     - detailed placement and setup repair, port registers anchored at the west edge, clean clone of 88a8afc
     - -4.8 (functional paths; scan inputs on the core clock read -2,362)
     - not recorded
     - not timed
     - 0 (estimate)
     - not run
     - 104,329
     - route_fourth
   * - cts-8
     - clock gates cloned to their clusters, tree, re-stitch by leaf, repair, on place-13
     - -38.6
     - -1,432
     - -31.3 SS, -45.7 FF; shift +17.7 SS, +5.0 FF
     - 0 (global route of route-4)
     - not run
     - 104,329
     - route_fourth
   * - route-4
     - repair after global route, routing (25 min on 12 threads), fill, extraction and GDS, on cts-8
     - +0.9
     - 0
     - +9.7 SS, -21.8 FF
     - 0
     - 0 router violations; sign-off drc passes in 220 of 1,100 windows
     - 104,329
     - route_fourth
   * - route-5
     - route-4's flow rebuilt with the output port buffers moved before global routing, routed (8 threads); ECO trial stopped in its first routing pass
     - -2.8 (extracted, read by the ECO stage)
     - -14.5
     - +12.6 SS, -19.9 FF
     - 0
     - 0 router violations; 10 slew pins, none at a port
     - 104,329
     - route_fifth
   * - cts-9
     - trial on place-13: sinks split off a leaf net kept at leaf depth
     - -26.6
     - -388.2
     - -35.8 SS, -48.8 FF
     - not run
     - not run
     - 104,329
     - route_fifth
   * - cts-10
     - trial on place-13: cts-9 with BUFx16f on tree nets over 120 um
     - -7.7
     - -22.8
     - -18.8 SS, -44.2 FF; shift +13.7 SS, +5.0 FF
     - 0 (estimate)
     - not run
     - 104,329
     - route_fifth
   * - place-14, cts-11
     - clean clone of a4b90af: new supply grid, tree as cts-10 (same figures as place-13 and cts-10)
     - -7.7
     - -22.8
     - -18.8 SS, -44.2 FF; shift +13.7 SS, +5.0 FF
     - 0 (global route of route-6)
     - not run
     - 104,329
     - route_fifth
   * - route-6
     - repair after global route at a 25% slew margin, routing (43 min on 8 threads), fill, extraction and GDS, on cts-11; the ECO stage's second route (-136.4 ps) was set aside
     - +11.3
     - 0
     - +37.2 SS, -8.8 FF
     - 0
     - 0 router violations
     - 104,329
     - route_fifth
   * - eco-1
     - ECO stage on route-6's routed database: 138 chain-link delay cells, SLVT delay cells at 41 key port registers, 14 slew buffers at their loads' centre, every net routed again (42 min 19 s on 8 threads)
     - +3.3 (sign-off +9.6)
     - 0
     - +41.5 SS, +8.9 FF (sign-off +13.2 func, +10.5 shift at FF)
     - 0
     - 0 router violations; 5 slew pins
     - 104,329
     - route_sixth
   * - eco-2
     - ECO stage as eco-1 with the slew repair by cause (13 buffers that split long wires, 1 driver sized up), every net routed again (41 min 40 s on 8 threads); release run
     - +3.9 (sign-off +9.3)
     - 0
     - +41.6 SS, +8.0 FF (sign-off +13.2 func, +10.7 shift at FF)
     - 0
     - 0 router violations; no slew pin; sign-off drc passes
     - 104,329
     - route_sixth
   * - tree trials
     - clock trees on route-6's placement, read before timing repair on placement estimates: the tree builder with four settings, an H-tree of 16 or 32 taps, then trees clustered by load and span (clk insertion 512.1 ps and skew 166.8 ps for the builder's tree, down to 359.5 ps and 54.9 ps)
     - not timed
     -
     -
     -
     - not run
     - 104,329
     - route_seventh
   * - place-15, cts-12
     - clean clone of 98929be with the trees of ``flow/clock_tree.tcl``; placement as place-14; tree stage clk insertion 359.5 ps and skew 54.9 ps on estimates, no clock pin over 50 ps
     - -14.0
     - -39.0
     - +23.7 SS, -7.0 FF; shift +21.4 SS, +4.8 FF
     - 0 (global route of route-7)
     - not run
     - 104,329
     - route_seventh
   * - route-7
     - global route with repair (18 min, setup +0.04 ps), detailed route (20 min 30 s on 8 threads), fill and extraction, on cts-12; clk insertion 329.6 ps and skew 48.4 ps, no clock pin over 45 ps at SS (own check on its extraction)
     - +4.5 (flow's view before the ECO stage)
     - 0
     - +48.7 SS, +9.0 FF
     - 0
     - 0 router violations
     - 104,329
     - route_seventh
   * - eco-3
     - ECO stage on route-7 in the same clone: 109 chain-link delay cells, 12 slew buffers, 2 drivers sized up, no key port register below 8 ps of hold, every net routed again; release run of release 1.2
     - +5.7 (sign-off +12.5)
     - 0
     - +47.5 SS, +9.0 FF (sign-off +11.0 func, +9.0 shift at FF)
     - 0
     - 0 router violations; sign-off drc passes
     - 104,329
     - route_seventh
   * - cts-13, route-8
     - trial on route-7's placement (commit 41dd817): tree buffers' pins 0.75 um from every M7 strap, trunk loads 3 um apart, four sites of padding; tree stage clk insertion 358.2 ps, skew 53.7 ps; global route 17 min 34 s, detailed route 22 min; 20 trunk wires below M6 (route-7: 12)
     - -16.8 (tree stage)
     - -43.5
     - +22.6 SS, -8.0 FF (tree stage)
     - 0
     - 0 router violations
     - 104,329
     - route_eighth
   * - eco-4
     - ECO stage on route-8 keeping the 166 trunk nets' wires: trunk wires 20 to 21
     - +2.0 (ECO extraction)
     - 0
     - +11.1 FF
     - 0
     - 0 router violations
     - 104,329
     - route_eighth
   * - trunk alone
     - the trunk nets of route-8's global route routed with the other nets' guides set aside: 10 wires below M6 with the trunk rule, 16 without
     - not timed
     -
     -
     - 0
     - 0 router violations
     - 104,329
     - route_eighth
   * - route-9, eco-5
     - detailed route of route-8's global route with the trunk routed first (commit 627cc7e, 7 threads, 39 min 50 s), then the ECO stage: 10 trunk wires after the trunk pass, the route and the ECO stage
     - +2.3 (ECO extraction)
     - 0
     - +10.8 FF
     - 0
     - 0 router violations
     - 104,329
     - route_eighth
   * - place-16, cts-14, route-10, eco-6
     - clean clone of 627cc7e, ``make signoff NUM_CORES=8`` from synthesis (2 h 27 min); 10 trunk wires; SIGNOFF FAIL on drc alone (two V1.S.2 markers), 28 checks passed, record passed; not released
     - +8.1 (sign-off)
     - 0
     - +12.5 func, +10.3 shift at FF (sign-off)
     - 0
     - 2 drc markers (V1.S.2); 0 router violations
     - 104,329
     - route_eighth
   * - cts-15, route-11, eco-7
     - trial on the same placement (commit 590eba3, 7 threads): trunk loads 4 um from each other and from their driver; 5 trunk wires after the trunk pass, the route and the ECO stage; the ECO stage left hold at FF at -9.2 ps (from +10.2), not explained
     - +1.5 (ECO extraction)
     - 0
     - -9.2 FF, +18.1 SS (ECO extraction)
     - 0
     - 0 router violations
     - 104,329
     - route_eighth
   * - eco-8
     - trial of the changed ECO stage (commit 3fc1a90: port registers short of setup mended in the port section, delay cells held through setup repair) on route-11's database, 7 threads; 5 trunk wires before and after
     - +6.0 (ECO extraction)
     - 0
     - +9.0 FF, +49.2 SS (ECO extraction)
     - 0
     - 0 router violations
     - 104,329
     - route_ninth
   * - place-17, cts-16, route-12, eco-9
     - release 1.3: clean clone of 3fc1a90, ``make signoff NUM_CORES=8`` from synthesis (2 h 26 min); V1 keep-outs at the clock gates; SIGNOFF PASS, 29 checks passed, record passed; 7 trunk wires (5 after the route, 2 moved by the ECO stage's route)
     - +13.7 (sign-off)
     - 0
     - +11.9 func, +9.7 shift at FF (sign-off)
     - 0
     - 0 drc markers; 0 router violations
     - 104,329
     - route_ninth
   * - eco-10
     - trial on a copy of eco-9's routed database (6 threads): the ECO stage routes the trunk first and alone, as the flow's route does; 5 wires after the trunk pass, 7 after the route, as eco-9; not kept
     - +6.1 (ECO extraction)
     - 0
     - +8.8 FF (ECO extraction)
     - 0
     - 0 router violations
     - 104,329
     - route_ninth
   * - rel13 rebuild, eco1-1, eco1-2
     - release 1.3 rebuilt from a clean clone of 5c183d1 (SIGNOFF PASS, setup +11.7 ps, hold FF +12.3/+10.1 ps, 5 trunk wires) and ECO 1 on it, two passes: eco1-1 failed rtl, equiv, gatesim (shared repair buffers moved with chain links) and electrical; eco1-2 passed all but slack (shift hold -4.5 ps at FF) and electrical (135 slew pins), frozen figures added 544, removed 209, moved 0
     - +4.6
     - 0
     - +12.0 / -4.5
     - 0
     - 0
     - 104,329
     - eco1

   * - rel15 (release 1.4), eco1-3
     - release 1.3 rebuilt from a clean clone of e388a92 (SIGNOFF PASS, 27 checks; final database 4394b997, as recorded for release 1.3; setup +13.7 ps, hold FF +11.9/+9.7 ps, 7 trunk wires) and ECO 1 on it with the port-buffer, link-buffer, slew and shift-hold fixes (0f34e22): SIGNOFF PASS, 28 checks; frozen figures added 647, removed 209, resized 0, moved 0, nets rerouted 25,923; 7 trunk wires
     - +11.8
     - 0
     - +12.1 / +9.1
     - 0
     - 0
     - 104,329
     - eco1
   * - rel16 (release 1.5), eco1-4, eco2-1
     - release 1.3 rebuilt from a clean clone (SIGNOFF PASS, 27 checks; final database cec876d3; setup +13.1 ps, hold FF +11.7/+9.8 ps, 5 trunk wires), ECO 1 on it with the shared ECO scripts (SIGNOFF PASS, 28 checks; added 647, removed 209, moved 0; 5 trunk wires) and ECO 2 on ECO 1 (SIGNOFF PASS, 28 checks; added 956, removed 601, moved 0, resized 0, nets rerouted 26,731; 6 trunk wires)
     - +12.9
     - 0
     - +11.6 / +9.2
     - 0
     - 0
     - 104,329
     - eco2

The derivative ``andrias_lpm_n14`` (``NODE_MACROS`` 14) has runs of its own,
recorded in ``runs/n14.rst``:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - n14-place-1
     - detailed placement, ratio 1.80
     - -5.3
     -
     - not timed
     - 0
     - not run
     - 117,638
     - n14
   * - n14-place-2
     - detailed placement, ratio 1.90
     - -8.1
     -
     - not timed
     - 0
     - not run
     - 117,651
     - n14
   * - n14-1
     - final and sign-off (SIGNOFF FAIL: slack, electrical, structure, equiv, rtl, record); DRC, LVS, IR 1.20% pass; 5 trunk wires
     - -2.7
     - -2.7
     - +8.5 (FF)
     - 0
     - 0
     - 117,638
     - n14
   * - n14-2
     - detailed route with the trunk measure (0 violations, 0 trunk wires); ECO stage failed
     -
     -
     -
     - 0
     - 0
     - 117,638
     - n14
