Ninth pass: eco-7's hold miss and eco-6's V1 markers (eco-8, place-17 to eco-9)
================================================================================

The eighth pass left two faults between the flow and release 1.3: the clean
build of 627cc7e (eco-6) failed sign-off on two V1.S.2 markers, and trial 3's
ECO stage (eco-7, commit 590eba3) left hold at FF at -9.2 ps. This pass found
the cause of each from the databases, mended both in the flow (commit
3fc1a90), tried the ECO change on trial 3's routed database (eco-8), and built
the design again from a clean clone of 3fc1a90.

The hold miss of eco-7
----------------------

A timing session on trial 3's databases, with the SPEF that the ECO stage
extracted before and after its changes, read the worst hold at FF on the key
port registers. With the fast corner alone loaded, as sign-off times it,
``key_addr[8]`` to ``u_lookup.port_addr[8]`` had +28.0 ps before the ECO stage
and -3.8 ps after it (-8.6 ps in the ECO stage's own two-corner session). The
reference register of the port budget changed between the two databases, but
the mean arrival it stands for moved by 0.8 ps. The input path lost its delay
cell:

.. code-block:: text

   before  hold31540/Y (HB4xp67_ASAP7_75t_R)  35.1 ps at FF
   after   hold31540/Y (BUFx4_ASAP7_75t_SL)   12.6 ps at FF

The ECO stage's hold repair had found no miss. Its setup repair then found 3
failing endpoints, ``u_lookup.port_addr[29]``, ``[7]`` and ``[8]`` (-2.2 ps
at SS on the stage's extraction), and mended them with three cell swaps that
it reports as Vt moves; on ``port_addr[8]``'s path the swap made the hold
buffer a BUFx4. A setup repair does not time hold, so it took back the hold
margin of the one window in the design that is narrow at both ends.

Change (``flow/eco.tcl``): a port register under 5 ps of setup now goes
through the same section as one under 8 ps of hold: its path's delay cells
become SLVT, and where hold is then the smaller margin a further SLVT delay
cell of the best size goes in front of the D pin. Delay cells and hold
buffers are held (dont-touch) through the resizer's setup repair, and a second
hold repair, which breaks no setup, follows it when hold misses.

eco-8: the changed ECO stage on trial 3's routed database (route-11, same
clone, 7 threads). The port section took 26 key port registers from setup
-2.2..+4.9 ps and hold +20.5..+26.7 ps to setup +8.4..+25.0 ps and hold
+25.5..+28.8 ps (44 delay cells made SLVT, one HB1 or HB3 SLVT delay cell
each); no setup repair was then needed:

.. code-block:: text

                                          before      after
   Setup WNS at SS (ps)                     -2.2        6.0
   Failing setup endpoints at SS             3.0        0.0
   Hold WNS at FF (ps)                      10.2        9.0
   Hold WNS at SS (ps)                      48.0       49.2
   Max slew misses at SS                    10.0        0.0
   Trunk wires below M6 over 1 um              5          5
   Router violations left 0, placement check clean, unrouted nets none

(eco-7 on the same database: setup +1.5 ps, hold at FF -9.2 ps, at SS +18.1
ps.)

The V1 markers of eco-6
-----------------------

Both markers lie at a V1 that the router put on the CLK pin of an
ICGx8DC_ASAP7_75t_SL clock gate (``_60053_`` and ``_60014_``). Every ICG cell
of the library draws V1 cuts of its own in its pins and obstructions; the
CLK pin is an M2 bar with six cuts down to its M1 fingers. The router had
dropped its own V1 on an M1 finger beside one of those cuts. Its rules hold
18 nm between V1 cuts; V1.S.2 wants 23 nm corner to corner. A walk of every
routed V1 that lands inside a cell with cuts of its own, measuring the gap to
the nearest of them (``make cell_cuts``, ``scripts/cell_cuts.tcl``, a listing
with no verdict):

.. code-block:: text

                                   eco-6 (627cc7e)   release 1.2 (eco-3)
   router V1s on ICG CLK pins            16                  10
   router V1s on ICG GCLK pins          111                 121
   ICG cuts within 23 nm                 11                   7
     of which offset corner to corner     3                   0
       (dx 10 dy 18: _60014_, gate_clone_2 of node_level[4];
        dx 4 dy 18: _60053_)
   scan flop cuts aligned at 18 nm       76                  76
   scan flop cuts at dx 18 dy 18      1,445               1,413

The two markers are two of the three corner-to-corner cases; sign-off checks
220 of the 1,100 windows of 10 um, and the third case, at (219.29, 21.79),
was not in a marker. Cuts aligned at 18 nm (dx 0), the ICGs' other eight and
76 scan flop cuts in every build, have never been marked. Release 1.2 has no
corner-to-corner case of this kind. That is a reading of its geometry by this
walk alone: the windows that sign-off left out of release 1.2's drc were not
checked by any deck.

Change (``flow/cut_keepouts.tcl``): before any net is routed, a V1 routing
obstruction covers each of the clock gates' own cuts, grown by 9 nm; the
router keeps its 18 nm from the grown box. The obstructions are taken off in
the final stage before the final database is written.

Trial: trial 3's global route with the keep-outs, trunk pass alone (8
threads): 10,241 keep-outs over the cuts of 539 clock gates, 0 router
violations after four iterations, the same 5 trunk wires below M6, and no
router V1 on a clock gate's pin at all: the router took every CLK pin on its
M2 bar.

Release build (place-17, cts-16, route-12, eco-9)
-------------------------------------------------

A clean clone of commit 3fc1a90 with an empty build folder, ``make signoff
NUM_CORES=8`` from synthesis, 146 min 12 s (19:22 to 21:48): placement done at
8 min, tree stage at 13 min, global route at 34 min (no overflow), detailed
route at 71 min (trunk pass and route, 26 min 28 s for the route, 0
violations), ECO stage at 101 min, final stage at 106 min, sign-off and own
checks 40 min. The tree stage gave the figures of trial 3 (414 tree buffers
moved, 10 with no site; ``clk`` insertion 364.2 ps and skew 59.7 ps on
estimates), and the trunk pass the same 5 wires below M6.

The final database has no router V1 within 30 nm of a clock gate's own cut
(``make cell_cuts``: 9 router V1s on clock gates' CLK pins and 106 on GCLK
pins, all on fingers away from the cells' cuts; 74 scan flop cuts aligned at
18 nm and 1,472 at dx 18 dy 18, as in every build). The final stage took the
10,241 keep-outs off.

The ECO stage:

.. code-block:: text

                                          before      after
   Max slew misses at SS                    13.0        0.0
   Setup WNS at SS (ps)                     -2.4        6.1
   Failing setup endpoints at SS             3.0        0.0
   Hold WNS at FF (ps)                      10.0        8.8
   Hold WNS at SS (ps)                      49.0       49.1
   Trunk wires below M6 over 1 um              5          7
   Chain-link delay cells 110, slew buffers 11, slew drivers sized up 2,
   port registers given a delay cell 26 (44 delay cells made SLVT)
   Router violations left 0, placement check clean, unrouted nets none

The ECO stage kept the wires of all 166 trunk nets, yet the router moved runs
of one of them, ``clk_branch_buffer_22_net``, among the new cells: an M5 run
of 1.45 um and an M3 stub of 1.16 um at (134.0, 176.4) and (134.3, 177.7),
beside ``clk_leaf_34`` and ``clk_leaf_49``. So C17's fix does not hold every
time (eco-4 20 to 21, eco-5, eco-6 and eco-8 unchanged, eco-9 5 to 7).

Sign-off:

.. code-block:: text

   SIGNOFF PASS andrias_lpm: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   record       18 of 18 items passed (against release 1.2)
   drc          3 of 3 items passed; 0 markers in 220 of 1,100 windows,
                198,285 markers in the 18 rules that stock blocks break too
   setup slack  func SS +13.7 ps, TT +116.5, FF +148.3; shift SS +857.5
   hold slack   func SS +51.8 ps, TT +33.1, FF +11.9;
                shift SS +33.1, TT +18.5, FF +9.7
   clocks       clk mean arrival 287.2 / 223.8 / 194.8 ps (SS / TT / FF),
                port skew 20.0 ps, clock slew 22.6 ps
   ir           1.25% (8.8 mV)
   power        164.0 mW at TT, clock tree 10.3, memories 148.7
   placement    46,987 cells, 54.5%, cell area 7,087 um2
   routing      434,712 um of wire (M7 5,670 um), 456,554 vias,
                0 router violations

Own checks: scan_shift, xcheck, check_floorplan and check_scan pass;
check_clock passes insertion (``clk`` 332.6 ps, ``hclk`` 144.4 ps), skew
(50.1 ps, 9.3 ps), SLVT share (5.9%) and utilization (54.1%), and fails trunk
layers with 7 wires:

.. code-block:: text

   stub    clk_trunk_2_6_net         1.15 um on M4, driver clk_trunk_2_6/Y 0.4 um
   stub    clk_trunk_1_2_net         1.15 um on M4, load clk_trunk_0_14/A 0.7 um
   stub    clk_trunk_0_5_net         2.88 um on M4, load clk_branch_gate_20/A 1.6 um
   m5_run  clk_branch_buffer_32_net  1.60 um on M5, load clk_leaf_74/A 1.4 um
   stub    clk_branch_buffer_33_net  6.71 um on M3, loads 3.3 and 3.5 um
   m5_run  clk_branch_buffer_22_net  1.45 um on M5, loads 2.1 and 2.3 um (ECO route)
   stub    clk_branch_buffer_22_net  1.16 um on M3, load clk_leaf_49/A 0.7 um (ECO route)
   By class: 2 M5 runs, 0 joins, 5 stubs

``make views`` and ``make check_views`` pass on this database (manifest
commit 3fc1a90, no modified file; final database SHA-256 ``4394b997...``; LEF
``1cd00733``, 173 pins on their edges; slow model ``86fa4339``, fast model
``d32f6205``, 492 arcs per corner within 2.2 ps at slow and 1.2 ps at fast;
netlist ports). ``make grade_record`` on it:

.. code-block:: text

   setup at SS        grade +13.5 ps, without aging +38.0 ps (cost 24.5 ps)
   hold at FF         grade +11.9 ps, without the clock spread +15.1 ps
   data transitions   worst 86.9 ps at _34180_/C; 0 of 151,653 pins over 90 ps
   clock transitions  worst 38.0 ps at clk_trunk_3_3/A; 0 of 8,917 pins over 50 ps
   port registers     clk 242.9 to 308.8 ps at SS, 166.8 to 211.4 ps at FF

This build improves on release 1.2 (eco-3) on its open target, 7 trunk wires
below M6 against 16, and in setup at SS (+13.7 ps against +12.5), hold at FF
(+11.9 ps func and +9.7 ps shift against +11.0 and +9.0), the worst data pin
(86.9 ps against 89.1) and IR (1.25% against 1.34%). ``clk`` insertion and
skew (332.6 and 50.1 ps against 330.3 and 49.0) and the worst clock pin (38.0
ps against 36.4) are a little higher, within their limits. It is release 1.3. Since the trunk-layer target stays
open (``signoff/pending``), ``signoff run --release`` was not run.

After the release run, on the same database and commit: ``signoff run
--record`` (8 threads) ended in SIGNOFF PASS with 28 checks passed (record not
compared while recording) and renewed ``runs/signoff.csv``; ``signoff run
--only drc`` with ``--seed`` 2, 3 and 4, three further draws of 220 of the
1,100 windows each, passed every time (0 markers outside the rules that stock
blocks break). The draws may overlap, so they cover at most 880 windows.

Trial: the trunk routed first in the ECO stage too (eco-10)
-----------------------------------------------------------

To hold C17, the ECO stage was changed on trial to destroy the trunk's wires
with the rest and route the trunk first and alone, as the flow's route does,
and run on a copy of eco-9's routed database (6 threads). The trunk pass gave
the same 5 wires; the full route after it again moved
``clk_branch_buffer_22_net`` and ended with 7, with the ECO figures of eco-9
to the tenth of a ps. No cell within 3 um of the two new wires changed in the
ECO stage: the router rips up the trunk net while it repairs its neighbours'
violations. The change gained nothing and is not in the flow; the ECO stage
keeps the trunk's wires as before.
