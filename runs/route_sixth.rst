Sixth pass: the ECO stage on route-6 (eco-1, eco-2)
===================================================

Route-6 left three sign-off misses (``runs/route_fifth.rst``): hold at FF at
the key port registers (-2.5 ps, 12 endpoints), hold at FF on 18 shift-mode
chain links (-9.2 ps), and 8 slew pins on three long data nets (worst
114.7 ps). Its ECO stage had mended the slew pins but left setup at SS at
-136.4 ps, so it was out of the chain. This pass found why, rewrote the stage
to make only changes chosen for each miss's cause, and put it back in the
chain. Both runs start from route-6's routed database in the clean clone that
built it, so no stage before the ECO ran again.

Why route-6's ECO broke setup
-----------------------------

Route-6's ECO database was read again with the project's SDC and the SPEF
extracted from it, beside the finish of route-6. The clock tree was the same
(``clk`` latency 155.0 to 449.7 ps at SS in both). The failing path, from
``core_reset`` to ``u_engine.group_bank[6].gate.gate_clone_1/ENA``, had gained
eight cells named ``wire36414`` to ``wire36449``, BUFx2 and BUFx3 of 32 to
49 ps each, strung along the core reset's fan-out tree: the resizer's
``repair_design`` had buffered 50 nets for 58 slew misses that it found on its
own wire estimates with the 25% margin, where the extracted parasitics had 8.
The enable arrived at 1,215.8 ps against 948.1 ps before. The second detailed
route was not the cause.

The window at the key port registers
------------------------------------

Route-6's key port paths (``key_addr[4]`` to ``u_lookup.port_addr[4]``) pass
an HB4xp67_R from the global route's hold repair, the port's input buffer and
an HB2xp67_R from the port hold repair. At sign-off the path had 66 ps to
reach at FF for hold and 219 ps to stay under at SS for setup, a ratio of 3.3
with the grade's derates. The HB4xp67_R took 33.4 ps at FF and 114.3 ps at SS
(3.4), so no RVT delay cell could meet both. The Liberty tables of the delay
cells (15 ps input slew, 1 fF, without derates) give the SLVT ones the lowest
ratio of SS to FF delay:

.. code-block:: text

   HB4xp67_R   SS 104.5 ps  FF 48.3 ps  2.16
   HB4xp67_L   SS  77.3 ps  FF 39.5 ps  1.96
   HB4xp67_SL  SS  61.6 ps  FF 34.2 ps  1.80
   BUFx2_SL    SS  19.8 ps  FF 12.1 ps  1.63

A trial on route-6 in the flow's two-corner session (whose envelope derates
read hold at FF about 4 ps worse than sign-off) over the 41 key port
registers:

.. code-block:: text

   as routed                                   hold FF  -6.7 ps  setup SS  +9.5 ps
   HB cells made SLVT                          hold FF -24.3 ps  setup SS +81.6 ps
   + last HB made HB4xp67_SL                   hold FF  -9.3 ps  setup SS +49.0 ps
   + HB2xp67_SL in front of D                  hold FF  +4.5 ps  setup SS +19.7 ps

Making the RVT cells SLVT cost 17.6 ps of hold for 72 ps of setup, a ratio of
4.1 at the margin, so the SLVT cells buy both margins back.

The ECO stage
-------------

``doc/plan.rst`` (Repair after routing) gives the stage. A first session in
shift mode chose RVT delay cells for the 138 chain links under 10 ps (10 under
0 ps in that session, worst -13.5 ps where sign-off read -9.2 ps): 129
HB1xp67, 7 HB2xp67 and 2 HB3xp67. The second session gave the 41 key port
registers under 8 ps of hold an SLVT delay cell in front of D and made their
82 path delay cells SLVT, growing the last one where that left more of the
smaller margin, for example:

.. code-block:: text

   u_lookup.port_addr[4]: hold -6.7 -> 12.3 ps, setup 21.4 -> 7.8 ps (flow's session, before routing)

eco-1
-----

eco-1 put one BUFx12f at the centre of the loads of each of 14 nets with a
pin over 85% of the slew limit. 193 cells were added and 82 resized, and the
router took 42 min 19 s on 8 threads to route every net again from its guide
(0 violations left). The stage's own figures on the extracted database:

.. code-block:: text

                                       before      after
   Max slew misses at SS                     8          5
   Setup WNS at SS (ps)                    9.5        3.3
   Hold WNS at FF (ps)                    -6.7        8.9
   Hold WNS at SS (ps)                    41.1       41.5

``signoff run --only timing`` on a copy of eco-1's finish: setup at SS
+9.6 ps (``key_addr[1]`` to ``u_lookup.port_addr[1]``), hold at FF +13.2 ps
in func and +10.5 ps in shift, and the slew misses: the new buffers' inputs
(94.7 to 103.1 ps). Nine of the 14 nets had one load, so the buffer stood at
the load with the whole wire before it, and ``_59790_`` (AND3x1) now drove a
BUFx12f's input over 16 um at 98.7 ps.

eco-2
-----

eco-2 mends slew by cause: a wire over 40 um (with the loads' spread) gets one
BUFx12f that splits it into two parts of about equal length, and a short net
with a slow edge gets its driver sized up until its extracted wire meets 85%
of the limit (``_59790_``: AND3x1 to AND3x2, 77.9 to 47.9 ps). The other
changes are eco-1's.

Its first run stopped after the route, at its report, where the slew repair's
own variable had overwritten the figures taken before the repair; as routed it
had no data pin over 90 ps at SS. The stage was fixed and run again from the
router's database (commit 6509865). The second run made the same choices:

.. code-block:: text

   ECO: 138 chain-link delay cells, 13 slew buffers, 1 drivers sized up.
   ECO: 41 port registers given an SLVT delay cell, 82 delay cells made SLVT.
   ECO: 192 cells added, 0 removed, 83 resized, 0 others moved, 511 nets changed.

   net23277: 106.7 ps, driver BUFx10_ASAP7_75t_L, wire 108 um and spread 0 um, BUFx12f at (160.4, 66.6)
   net27981: 114.7 ps, driver BUFx6f_ASAP7_75t_SL, wire 72 um and spread 27 um, BUFx12f at (326.6, 183.5)
   net34392: 98.3 ps, driver BUFx6f_ASAP7_75t_L, wire 67 um and spread 36 um, BUFx12f at (179.8, 207.6)
   _09206_: 77.9 ps, driver _59790_, wire 16 um and spread 0 um, driver AND3x1_ASAP7_75t_R -> AND3x2_ASAP7_75t_R, 47.9 ps

The router left 0 violations after 41 min 40 s on 8 threads (alongside the
landing checks). The stage's figures on the extracted database:

.. code-block:: text

                                       before      after
   Max slew misses at SS                     8          0
   Setup WNS at SS (ps)                    9.5        2.8
   Hold WNS at FF (ps)                    -6.7        8.9
   Hold WNS at SS (ps)                    41.1       41.6
   Antenna violations                        0          0

The finish's report (both corners with their SPEF): setup at SS +3.9 ps, hold
at SS +41.6 ps, setup at FF +148.5 ps, hold at FF +8.0 ps.

Sign-off of eco-2
-----------------

``make signoff`` ran on eco-2 in the clean clone at commit 902fea8 (10
threads), with the pending rows of slack and electrical taken out. 28 checks
passed, among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir            2 of 2 items passed     1.42% (9.9 mV) on the worse rail
   PASS  drc           3 of 3 items passed
   PASS  routing       6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  record       17 of 18 items passed
         fail hold_slack_ns: 0.010709, recorded as -0.009229 (within 0.0182)

   setup_slack_func_SS_ns=0.009282  hold_slack_func_FF_ns=0.013162  hold_slack_shift_FF_ns=0.010709
   hold_slack_func_SS_ns=0.048203   hold_slack_shift_SS_ns=0.028187  power_mw=158.56
   placed_cells=47791  cell_area_um2=6881  utilisation_pct=54.3

Record failed because ``runs/signoff.csv`` still held route-6's figures. The
worst setup path is ``key_addr[1]`` to ``u_lookup.port_addr[1]`` (+9.3 ps at
SS); the worst hold at FF in func is a table memory's write data input
(+13.2 ps), with ``key_vrf[0]`` to ``u_lookup.port_vrf[0]`` next (+13.6 ps),
and in shift a chain link in the response queue (+10.7 ps). The key port
registers now sit inside their window at both ends. A full ``signoff run signoff/andrias_lpm.toml --record`` on the same
database at the same commit (12 threads, 29 min) wrote the 16 figures to
``runs/signoff.csv`` and ended in ``SIGNOFF PASS andrias_lpm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``.

The own checks on the same database: scan_shift, xcheck, check_floorplan and
check_scan pass; check_clock fails on insertion (449.2 ps at SS), skew
(143.0 ps) and trunk layers (12 wires), as on route-6. The grade record
(``make grade_record``):

.. code-block:: text

   SETUP AT SS   grade 11.6 ps, without aging 38.9 ps (cost of the 6% aging 27.4 ps)
   HOLD AT FF    grade 12.5 ps, without spread 18.5 ps (cost of the +-3% spread 6.0 ps)
   TRANSITIONS   data 0 of 153,826 pins over 90 ps (worst 83.3 ps, a clock buffer's input);
                 clock 1,426 of 8,352 pins over 50 ps, worst 72.0 ps at a count memory's rclk

The views were written from eco-2 by ``make views`` at 902fea8 and pass
``make check_views`` (``doc/release.rst``).
