Derivative n14: first layout
============================

The derivative ``andrias_lpm_n14`` is release 1.4's function with
``NODE_MACROS`` 14: every level from L1 to L7 has two banks of 128 nodes, and
the block has 16 table macros and seven count macros. It was laid out from
synthesis with the released flow scripts and its own settings in
``derivatives/n14/`` (plan, "Derivative n14"), into build folders of its own,
on 8 threads. These are the decisive runs, in order.

Synthesis and outline (n14-synth-1)
-----------------------------------

36,971 cells and 8,082 flip-flops (release 1.3: 35,153 and 7,784), 5,059.4 um2
of cells and 56,157.9 um2 of macros. At 52% the core is 117,726 um2, built as
460.08 x 255.69 um at a ratio of 1.80 with eight channels of 16.794 um:

.. code-block:: text

   [INFO FLW-0901] Outline: cells 5059.4 um2, macros 56157.9 um2, core 460.08 x 255.69 um
     (ratio 1.799, utilization 52.0%), 8 channels of 16.794 um.

Trial placements (n14-place-1 and n14-place-2)
----------------------------------------------

The same netlist placed at ratios of 1.80 and 1.90 with the released scripts
(plan, "Derivative n14", Outline, for the table). The channels hold little
logic at either ratio (at most 8.9% of their rows at 1.80), while 1.90 made the
row 12.5 um longer, the stripe lower and denser (14.4% against 13.5%), the wire
2% longer and the placed slack worse (-8.1 against -5.3 ps in the ``clk``
group). We kept 1.80. ``runs/n14_place_density.png`` is the placement
density of n14-place-1 in bins of 2.16 um (``derivatives/n14/channel_density.tcl``
and ``density_picture.py``): the engine and free maps crowd the middle of the
stripe at about 60%, each channel holds its level's stage registers in a few
small clusters, and the count macros stand over the channels.

First pass with the released trunk scripts (n14-1)
--------------------------------------------------

``make n14_final`` from synthesis, with the released route and ECO stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree
     - ``clk`` 6 trunk levels, 196 leaves, 30 memory buffers, 535 gate
       clones; after repair at SS setup -17.2 ps, hold at FF -20.3 ps
       (release 1.3: -16.7 and -8.2)
   * - Global route
     - 0 overflow, 7.54% of resources; setup after repair -3.5 ps on one
       endpoint (release 1.3: +0.04 ps)
   * - Trunk pass
     - 158 nets, 2 wires below M6 beyond 1 um
   * - Detailed route
     - 0 violations in 6 iterations; 4 trunk wires below M6
   * - ECO stage
     - 127 chain-link delay cells, 13 slew buffers, 26 port delay cells;
       setup -1.2 -> -6.0 ps, hold at FF +6.4 ps; 5 trunk wires below M6

Its sign-off (``signoff run signoff/andrias_lpm_n14.toml``, about 85 min on 8
threads alongside the flow) failed on six checks. DRC, LVS, ir (1.20%,
8.4 mV), routing, clocks, crossings, bench, coverage and gatesim passed.

.. code-block:: text

   FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[5]
   FAIL  electrical   fail slew/func/SS: 5 pins over; worst scan_out[5] 0.2882 ns (at most 0.09),
                      eco_slew_buf_1038823/A 0.09518 ns (at most 0.09)
   FAIL  slack        fail setup/func/SS: -0.002669 ns ..., root memory[1]/rd_out[7] to
                      node_level[1].stage.memory[1]/ce_in; 1 of 10508 endpoints miss
   FAIL  equiv        fail registers: 1 of 8082 registers' next states differ ...: u_engine.alloc_first1[0]
   FAIL  rtl          fail registers: 1 of 8391 registers' next states differ from the RTL: u_engine.alloc_first1[0]
   ERROR record       runs/signoff.csv has no row for andrias_lpm_n14

The causes, each read off the database:

- ``scan_out[5]``: its pin stands in the mouth of L4's channel, and the
  global route stage's repair left the port's last buffer in the stripe,
  197 um up the channel. The ECO stage mends slew on inner nets alone.
- Two drivers, equiv and rtl: when that repair split the port's net, the
  port went to the new net and the old net kept the name ``scan_out[5]``, and
  still drove a functional buffer. The final netlist wrote that inner net
  under the port's name, so the port had two drivers, and the register fed
  by the functional buffer's cone took the port's value in the comparison.
  The database itself was connected as synthesized: the fan-in cones of
  ``u_engine.alloc_first1[0]`` and of its clock gate's enable match the
  synthesized netlist cell for cell, and gatesim passed.
- The other slew pins: a BUFx2 left driving the first half of a 44 um net
  that the ECO stage split, and one branch of the ``scan_en`` tree whose
  BUFx24 drives 20 buffers, at 90.5 to 95.2 ps.
- Setup: the step from the root to L1's second bank, where the ECO stage's
  slew buffers added about 75 ps, with the L1 macro clocked 70 ps before the
  root macro.
- Record: a new level has no row until a run writes one.

Fixes, all in derivative-only files: ``derivatives/n14/eco_prepare.tcl``
before the ECO stage (a string of buffers along the channel for each output
port driven from more than 40 um away, drivers of nets over 85% of the slew
limit sized up, setup repaired by sizing to 10 ps of margin) and
``derivatives/n14/net_names.tcl`` after it (an inner net that carries a
port's name is renamed). On n14-1's routed database the preparation put 5
buffers on ``scan_out[5]``, sized up 9 drivers and took setup from -1.2 to
+11.1 ps.

Trunk measure (n14-2)
---------------------

The derivative's new trunk measure (``derivatives/n14/trunk_draw.tcl``,
trial on release 1.4 in ``runs/trunk_draw_trial.rst``) was run on n14-1's
global route: the released trunk pass, its runs below M6 drawn again on M6
and M7, and the trunk held as special wires through the detailed route.

.. code-block:: text

   [INFO FLW-0978] Trunk routed first: 158 nets, 2 wires below M6 beyond 1 um
     {clk_trunk_0_41_net 1.17 um on M3 at (426.54, 129.87)} {clk_branch_buffer_16_net 1.12 um on M5 at (117.76, 181.18)}
   [INFO FLW-0993] Trunk wires below M6 beyond 1 um after the redraw: 0
   [INFO FLW-0994] Trunk held as special wires for the route: 158 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0993] Trunk wires below M6 beyond 1 um after the route: 0
   [INFO FLW-0976] Trunk wires below M6 beyond 1 um before the ECO: 0

The route took 44 min on 8 threads (n14-1's: about 40) and converged as n14-1's
did.

ECO stage of the trunk measure (n14-3)
--------------------------------------

The first ECO stages on n14-2's route failed. With the preparation and the
hold also around the ECO stage's route, the router crashed as it wrote its
result; with the released ECO stage, which keeps trunk wires where their pins
are unchanged, it found two trunk nets whose kept wires missed pins:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

   Error: clk_trunk_0_13_net 5 pin not visited #guides = 57
   Error: clk_trunk_0_18_net 8 pin not visited #guides = 96
   [ERROR DRT-0206] checkConnectivity error.

The same DRT-0206 came on n14-1's route, whose ECO stage had passed before the
preparation, so the cause was the preparation. In one session on n14-1's
routed database ``extract_parasitics`` rewrote the wires it read:
``clk_trunk_0_18_net`` had 275 wire entries (716 units of length) before it and
44 (238) after, and the preparation wrote that database for the ECO stage. The
preparation now extracts in a session of its own that writes no database, and
destroys any wire that its change session alters on a net whose pins it keeps
(none on the runs below). Whether the crash with the hold came from the same
rewritten wires was not tried again; the ECO stage runs without the hold.

Final pass (n14-4)
------------------

n14-2's route, the two-session preparation, the released ECO stage and the
net-name step, then the flow's finish, on 7 threads. Beside it the same ECO
stage ran on n14-1's route (n14-1c), with the released trunk scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - n14-1c (released trunk)
     - n14-4 (trunk measure)
   * - Preparation
     - 5 buffers on ``scan_out[5]``, 9 drivers sized up, setup -1.4 -> +10.5 ps
     - the same
   * - ECO stage
     - 127 chain-link delay cells, 6 slew buffers, 39 port delay cells, 172 cells added
     - 129 chain-link delay cells, 174 cells added
   * - Router violations
     - 0
     - 0
   * - Setup at SS, hold at FF (ECO stage's figures)
     - +8.2 ps, +6.7 ps
     - +8.6 ps, +6.7 ps
   * - Slew pins over 90 ps (ECO stage's figures)
     - 5
     - 5, all on one branch of the ``scan_en`` tree (90.1 to 94.0 ps)
   * - Trunk wires below M6 beyond 1 um after the ECO stage
     - 5
     - 2 (``clk_branch_buffer_16_net``, 1.95 um on M4 and 1.12 um on M3, which
       the ECO route moved)
   * - Inner nets with a port's name renamed
     - 1 (``scan_out[5]``)
     - 1

The slew left on both is the net ``scan_en_net_1_438``: a BUFx24, already the
strongest buffer, drives 20 first-level ``scan_en`` buffers over 40 x 21 um, at
90.1 to 94.0 ps. Neither the ECO stage, which only buffers long nets, nor the
preparation, which only sizes drivers up, mends it; it needs its loads split
between two drivers, which is not yet written.

Sign-off of n14-4
-----------------

``signoff run signoff/andrias_lpm_n14.toml -D build=build/n14/final`` on 12
threads, 36 min, final database SHA-256 ``18d5775f...``. With the pending file
of n14-1's misses it ended:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/SS: 5 pins over; worst scan_en_buf_0_54/A 0.09469 ns (at most 0.09), ...
         fail slew/func/FF: 6 pins over; worst scan_en_buf_0_54/A 0.0981 ns (at most 0.09), ...
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row andrias_lpm_n14:slack:*: remove the row
   FAIL  structure, equiv, rtl: the same, each only for its pending row
   OPEN  record       runs/signoff.csv has no row for andrias_lpm_n14
   SIGNOFF FAIL andrias_lpm_n14 (not signed off): 23 passed; failed: equiv, rtl, structure, slack; open: electrical, record

So slack, structure, equiv and rtl now pass, and their rows were removed; DRC
(0 markers on one draw), LVS, routing, ir, clocks, crossings, bench, coverage,
mutants and gatesim pass. The one open miss is the ``scan_en`` branch net's
slew. The record row is written by the first run with ``--record``, which
has not been made, since the level is not signed off. The own checks on the
same database: check_floorplan, check_scan (8 chains of 1,010 to 1,011 flops,
one fabric run), scan_shift (8 chains, 256 bits each), xcheck (latency 12
cycles) and the feed-point check pass; check_clock passes all but trunk layers
(2 wires). ``make views`` and ``make check_views`` pass on it (build/n14/views,
LEF ports against the derivative's RTL), and ``make grade_record`` gives setup
+11.5 ps at SS with the grade (42.8 ps of it the cost of aging) and hold +8.8
ps at FF (4.3 ps the cost of the clock spread).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (eco1-3)
     - n14-4
   * - Cells placed, registers
     - 47,425, 7,794
     - 49,718, 8,082
   * - Die, utilization
     - 437.51 x 245.16 um (107,259 um2), 54.5%
     - 464.40 x 260.01 um (120,749 um2), 54.5%
   * - Setup at SS
     - +11.8 ps
     - +11.5 ps
   * - Hold at FF, func and shift
     - +12.1 ps, +9.1 ps
     - +8.8 ps, +8.8 ps
   * - Worst data and clock transition at SS
     - 86.9 ps, 38.0 ps
     - 94.7 ps (5 pins over 90), clock within limit (clocks check)
   * - Static IR drop
     - 1.25%
     - 1.20% (8.42 mV)
   * - Power, func at TT
     - 164.0 mW
     - 178.7 mW
   * - ``clk`` insertion, skew (own check, SS)
     - 332.6 ps, 50.1 ps (release 1.3)
     - 352.3 ps, 58.0 ps
   * - Port skew
     - 20.0 ps
     - 13.1 ps
   * - Trunk wires below M6 beyond 1 um
     - 7
     - 2
   * - Scan chains
     - 974 to 975 flops
     - 1,010 to 1,011 flops
   * - SLVT share
     - 5.8%
     - 6.4%

Not done: the release run from a clean checkout (``make signoff`` of all three
configurations, with drc on four draws), so n14-4 was built stage by stage by
the commands of ``make n14_final`` from n14-2's route (``n14_route`` and the
ECO stage's recipe at commit a307fc4), not by one make invocation; the split of
the ``scan_en`` branch net.
