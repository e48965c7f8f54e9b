Seventh pass: clock trees built by script (route-7, eco-3)
==========================================================

Release 1.1 (eco-2) signed off, but its clock tree missed the grade and the
plan: 1,426 clock pins over 50 ps at SS, ``clk`` insertion 449.2 ps and skew
143.0 ps against 400 and 120 ps, and 12 trunk wires below M6. The three trees
before it had been changed for the port registers, hold and setup, never for
these figures. This pass replaced the tree builder with ``flow/clock_tree.tcl``
(plan: Clock trees) and built the release from a clean checkout.

Why the builder's tree missed
-----------------------------

The clock path of eco-2's latest register (``u_engine.stack_todo[42]``) read,
extracted at SS: the port, a BUFx8 root, four H-tree levels of BUFx12 at 35 to
44 ps each, a BUFx8 at the fourth level, three BUFx6f_SL "wire" buffers that
the builder's clock net repair had put on one long branch (70 ps), a leaf BUFx8
and the ICGx4 clone: thirteen cells. The builder had taken the 475 clock gate
clones for macro pins and clustered them four at a time over up to 333 um, on
a tree of their own, and balanced the free-running registers' tree to it with
two delay buffers. The memories hung one BUFx16f below a level-3 buffer of the
register tree, 110 ps ahead of the gated registers. The ICGx4 clones drove 16
registers at up to 67.8 ps, and the memory buffers drove the whole wire to
their pins (up to 72.0 ps).

Trials on route-6's placement
-----------------------------

Each trial built a tree on route-6's placed database (``3_place.odb``, clean
clone at 902fea8) and read it on placement estimates at SS, before timing
repair. The builder's own settings were tried first:

.. code-block:: text

   tree                                              insertion  skew   clock pins over 50 ps
   builder, as route-6                                 512.1   166.8   1,362 regs, 16 mem, 71 tree
   builder, ICGx8DC_L gates                            524.7   217.2   1 reg, 244 gates, 107 tree
   builder, ICGx8DC_L, BUFx12f to BUFx24, 100 um       439.3   178.1   14 gates, 15 mem, 138 tree
   builder, as above, gates clustered 8 within 60 um   438.0   155.5   175 gates, 15 mem, 143 tree

The gates' clusters and the memories stayed on their own trees, and the skew
did not come down. A tree of our own followed: first an H-tree of the core with
16 or 32 taps (insertion 455 to 477 ps, skew 96 to 120 ps), whose dense taps in
the north stripe drove up to 25 branches (tree pins up to 215 ps), then levels
clustered from the leaf drivers up by load and span, which give every tap the
load it can drive:

.. code-block:: text

   tree (own)                                        insertion  skew   tree pins over 50 ps
   clustered levels, BUFx24_L, 4 on the root           409.8    92.0   1
   clustered to one top buffer, BUFx24_L               429.5    56.4   2
   as above, SLVT cells (BUFx16f_SL, ICGx8DC_SL)       365.6    73.6   6
   SLVT, both clocks, per-pin memory buffers           352.9    53.6   1 (root wire, 52.9 ps)
   + repeater on the root feed every 80 um             378.3    54.8   0
   + no level of single loads                          359.5    54.9   0

The last row is the flow's tree (commit 98929be). The root's feed from the
north pin to the core's centre (111 um) took the top buffer's input to 52.9 ps
until it got a repeater, and a level that had joined nothing (two buffers of
one load each) cost 19 ps until its load bound was raised.

Release build
-------------

Route-7 is commit 98929be built from a clean clone with an empty build folder,
``make signoff NUM_CORES=8`` from synthesis on. Its placement's global route
estimate equals route-6's (469,896 um of wire, 42,862 nets), and the tree stage
read the same as the last trial on route-6's placement, figure for figure.

Tree stage (placement estimates, SS with the grade's derates):

.. code-block:: text

   clk tree: 189 free-running leaves, 28 memory buffers, 475 gate clones, 222 branches,
             6 trunk levels, 1 buffer on the root (one repeater on its feed)
   hclk tree: 16 free-running leaves, 64 gate clones, 18 branches, 2 trunk levels
   243 tree buffers moved clear of the M5 and M6 straps, 0 still under one
   166 trunk nets on M6 and M7 with double spacing, 0 nets drive both buffers and sinks
   clock pins over 50 ps: none; over 45 ps: 2 tree buffer inputs (worst 47.4 ps,
             clk_trunk_4_0/A, below a BUFx24_SL at the top of the sizing ladder)
   clk  gated registers 306.4 to 352.6 ps, free-running 304.6 to 357.3 ps,
        memories 325.1 to 359.5 ps; insertion 359.5 ps, skew 54.9 ps
   hclk insertion 145.6 ps, skew 6.9 ps
   after repair, SS: setup -14.0 ps (TNS -39.0 ps), hold +23.7 ps
   after repair, FF: hold -7.0 ps; shift-mode chains +21.4 ps SS, +4.8 ps FF

The prediction in the plan was about 380 ps of insertion and 50 to 70 ps of
skew; the tree stage read 359.5 and 54.9 ps. Against cts-11 (route-6's tree
stage) setup after repair moved from -7.7 to -14.0 ps, and hold at FF from
-44.2 to -7.0 ps, with 57 functional and 109 shift-mode hold cells against 56
and 236.

Global route (global route parasitics; 18 min, no overflow, 8.0% of the
resources):

.. code-block:: text

   clock pins over 50 ps: none; over 45 ps: 3 tree buffer inputs (worst 49.8 ps,
             clk_trunk_4_0/A)
   clk  insertion 368.0 ps, skew 60.0 ps; hclk 152.8 ps and 10.4 ps
   565 tree buffer pins, as at the tree stage: the design repair added no
             cell to a clock net
   setup repair ended at +0.04 ps; hold repair at +8.2 ps
   port hold: 41 delay cells; 41 key port pins still below the margin, where
             setup allows no further RVT delay cell (the ECO stage's case)

Routing and the ECO stage
-------------------------

Detailed routing took 20 min 30 s on 8 threads and ended with no violation
(route-6: 43 min). The own clock check on route-7's routed database, with the
ECO stage's extraction of it, at SS:

.. code-block:: text

   clock pins over 45 ps: none (worst 35.0 ps at a trunk buffer, clk_trunk_1_6/A)
   PASS  insertion_clk   slow 329.6 ps at u_engine.group_bank[4].bits[3]
   PASS  skew_clk        slow 48.4 ps, 281.1 ps at u_lookup.node_level[6].stage.mem_rsp_valid
   INFO  port_spread_clk slow 18.2 ps over 65 port registers, 289.6 to 307.9 ps
   PASS  insertion_hclk  slow 143.5 ps; skew_hclk 9.0 ps
   FAIL  trunk_layers    166 trunk nets, 12 wires below M6 beyond 1 um

Extraction took 38 ps off the global route's insertion figure and 12 ps off
its skew. The ECO stage found no key port register below its 8 ps of hold
margin. On eco-2 it had found 41: the builder's tree clocked them 36 to 46 ps
after the mean of the core's registers at SS (369.0 to 378.8 ps against
332.8 ps), and route-7's tree 5 to 24 ps after it (290.9 to 309.0 ps by the
own check against sign-off's mean of 285.5 ps). It added only the 109 shift-mode chain-link delay cells and 12 slew buffers
on long data nets, sized 2 drivers, and routed every net again:

.. code-block:: text

                                       before      after
   Max slew misses at SS                    10          0
   Setup WNS at SS (ps)                    4.5        5.7
   Hold WNS at FF (ps)                     9.0        9.0
   Hold WNS at SS (ps)                    48.7       47.5
   Router violations left                               0

The full route of the ECO stage moved the trunk wires below M6 from 12 to 16.
All 16 are on nets of the two lowest trunk levels (``clk_trunk_0_*`` and the
buffer branches) and are 1.0 to 4.0 um long: six M5 runs, four of them within
0.2 um of an M7 strap, where the trunk's vertical step cannot take M7; five
joins between two neighbouring load pins of one net on M2 and M3; five stubs
beside one pin on M3 and M4. The move off the M5 and M6 straps did not bring
the count below route-4's 6, so this target stays open after a fourth tree.

Sign-off, grade record and views
--------------------------------

``make signoff NUM_CORES=8`` on the clean checkout ran 1 h 51 min from
synthesis to the end of the own checks (09:49 to 11:40). The sign-off passed 28
checks and failed record alone, which compared the figures with eco-2's:
cell area 7,089.3 um2 against 6,881 (3.0%, the tree's SLVT clock cells and
buffers) and power 164.0 mW against 158.6 (3.4%, the clock tree's 10.3 mW
against 4.9). Its figures:

.. code-block:: text

   setup slack   func SS +12.5 ps, TT +118.1 ps, FF +151.2 ps; shift SS +857.3 ps
   hold slack    func SS +50.2 ps, TT +33.5 ps, FF +11.0 ps; shift SS +32.9, TT +19.2, FF +9.0 ps
   clocks        clk mean arrival 285.5 / 222.2 / 193.3 ps (SS / TT / FF), skew 42.7 ps,
                 port skew 18.8 ps, clock slew 21.7 ps at TT
   ir            1.34% (9.4 mV) on VDD at clk_macro_16, 1.25% on VSS
   power         164.0 mW at TT, memories 148.7, clock tree 10.3
   placement     47,000 cells, 54.5%, cell area 7,089 um2
   routing       434,871 um of wire, 0 router violations; drc 0

A full ``signoff run signoff/andrias_lpm.toml --record -j 8`` at the same
commit on the same database then passed the same 28 checks, renewed
``runs/signoff.csv`` and ended in SIGNOFF PASS (record not compared while
recording; frozen, antenna, rebuilt, levels and faults not applicable).

The own checks on the same database: scan_shift, xcheck, check_floorplan and
check_scan pass; check_clock passes insertion (clk 330.3 ps, hclk 143.5 ps),
skew (49.0 ps, 9.1 ps), SLVT share (5.7%) and utilization (54.1%), and fails
trunk layers (16 wires). The port registers of ``clk`` lie 290.9 to 309.0 ps
at SS, within 18.1 ps of each other.

``make grade_record`` on the same database:

.. code-block:: text

   setup at SS        grade +9.3 ps, without aging +34.0 ps (the 6% costs 24.6 ps)
   hold at FF         grade +11.0 ps, without the clock spread +14.1 ps (costs 3.1 ps)
   data transitions   worst 89.1 ps at place27980/A; 0 of 151,679 pins over 90 ps
   clock transitions  worst 36.4 ps at clk_trunk_4_0/A; 0 of 8,917 pins over 50 ps

The clock pin count now holds the tree's own buffer inputs, which the record
of eco-2 (8,352 pins) left out. ``make views`` and ``make check_views`` on the
same database pass (LEF, 492 arcs per corner within 2.2 ps, netlist ports).
``signoff run --release`` was not run, since the trunk-layer target is open.
The fault tests of the two changed scripts pass on the same build:
``tests/check_clock_faults.sh`` (on cts-12's database, every fault named) and
``tests/grade_record_faults.sh`` (every bad input refused).

Against release 1.1
-------------------

.. code-block:: text

                                         eco-2 (1.1)    eco-3 (1.2)
   clk insertion at SS (own check)         449.2 ps       330.3 ps
   clk skew at SS (own check)              143.0 ps        49.0 ps
   clock pins over 50 ps at SS             1,426           0
   trunk wires below M6 over 1 um             12           16
   setup at SS (sign-off)                  +9.3 ps        +12.5 ps
   hold at FF, func / shift (sign-off)  +13.2 / +10.7   +11.0 / +9.0 ps
   IR drop, worst rail                     1.42%          1.34%
   power at TT                           158.6 mW       164.0 mW
   SLVT share                              3.7%           5.7%
   placed cells                           47,791         47,000

Not checked here: the tree's behaviour at FF beyond the sign-off's timing and
the grade record's clock spread, and whether the strap-aware buffer placement
lowers the trunk count at all, which would need a run without it on the same
tree.
