ECO 2 and release 1.5
=====================

ECO 2 mends two faults of release 1.4 on ECO 1's final database (plan, "ECO
2: engine count read and register writes in a core reset"): the walk read the
count of node 128 + *n* for an L1 or L2 pointer with bit 7 set, and copied an
unshared path, and writes to ``CMD0``, ``CMD1`` and ``IRQ_ENABLE`` in a core
reset got OKAY and were lost. The same run rebuilt release 1.3 and ECO 1 with
the ECO scripts as they now stand, shared by both ECOs.

Release 1.5 run
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Checkout
     - clean clone of commit 96fa1ab with an empty build folder,
       fast-forwarded to 8f7ccf4 (comments of the trunk-wire report, a
       clock-tree input) before the clock-tree stage, by later commits that no
       release 1.3 stage reads while it was built (its stage stamps are those
       of 5f38532), and to 5f38532 before ECO 1's synthesis
   * - Commands
     - ``make final NUM_CORES=8`` (release 1.3 from its placement on), then
       ``make -j2 signoff_release eco1_final NUM_CORES=8 RECORD=1``, ``make
       eco1_except``, ``make -j2 signoff_eco1 eco2_final NUM_CORES=8
       RECORD=1``, ``make eco2_except`` and ``make signoff_eco2 NUM_CORES=8
       RECORD=1``, 08:20 to 12:40 (4 h 20 min, with a restart after
       placement); the two ``except`` targets rewrote the committed exception
       files before the sign-off that reads them
   * - Release 1.3, flow and sign-off
     - synthesis to the finish 08:20 to 10:07; final database SHA-256
       ``cec876d3...`` (a third outcome of the same flow, after
       ``4394b997...`` and ``da2a6cb3...``); SIGNOFF PASS, 27 checks: setup
       +13.1 ps at SS, hold at FF +11.7 ps func and +9.8 ps shift, IR 1.25%
       (8.8 mV), 164.0 mW, 46,989 placed cells, port skew 20.0 ps
   * - ECO 1 (eco1-4)
     - cones 10:08, edit and hold to 10:20, route to 10:52 (0 violations),
       finish 10:59; final database ``9e868f24...``; SIGNOFF PASS, 28 checks:
       setup +11.5 ps, hold at FF +11.8 / +9.5 ps, frozen figures added 647,
       removed 209, moved 0, resized 0, nets rerouted 26,051
   * - ECO 2 (eco2-1)
     - synthesis and cones 11:00 to 11:05, edit and hold to 11:10, route to
       11:43 (0 violations), finish and SDC 11:51; final database
       ``a9c69216...``; SIGNOFF PASS, 28 checks (below)
   * - Own checks, on all three databases
     - scan_shift, xcheck, check_floorplan and check_scan pass (ECO 2:
       chains of 974 and 975 flops, one fabric run, unchanged from ECO 1);
       check_clock passes insertion (``clk`` 332.6 ps, ``hclk`` 143.7 ps on
       ECO 2), skew (50.2 ps, 8.9 ps), SLVT share (5.8%) and utilization
       (54.2%) and fails trunk layers alone: 5, 5 and 6 wires below M6 beyond
       1 um
   * - Views (ECO 2)
     - ``make views BUILD=build/eco2/flow VIEWS=build/eco2/views`` and ``make
       check_views`` with ``VIEW_RTL=build/eco2/src/rtl`` pass (manifest
       commit 5f38532, database ``a9c69216...``; 492 arcs per corner within
       2.2 ps)
   * - Grade record (ECO 2)
     - ``make grade_record BUILD=build/eco2/flow``: setup at SS +11.6 ps
       (+36.2 ps without the 6% aging), hold at FF +11.6 ps (+14.9 ps
       without the clock spread), worst data pin 86.9 ps of 153,880, worst
       clock pin 38.0 ps of 8,927

The tool's lines of ECO 2's sign-off:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed  (cells_added 956 of 1104, cells_removed 601 of 1080, cells_moved 0)
   PASS  electrical   19 of 19 items passed  (slew/func/SS: 0 pins over; worst _34180_/C 0.08688 ns)
   PASS  slack        36 of 36 items passed  (setup/func/SS 0.012947 ns key_addr[1] to u_lookup.port_addr[1];
                                              hold/shift/FF 0.009243 ns u_engine.request_write_entry[28] to copy.same_entry[28]/SI)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed  (30 of 30 caught; control 18 of 20)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS andrias_lpm_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Three more draws of the drc windows on ECO 2's database (``signoff run
signoff/andrias_lpm_eco2.toml --only drc --seed N`` for N = 2, 3, 4, 220
windows each, about 32 min each on 3 threads side by side) pass: ``PASS drc 3
of 3 items passed`` each, so four draws in all (at most 880 of the 1,100
windows, the draws may overlap).

Steps of eco2-1
~~~~~~~~~~~~~~~

- Cones: 47 register inputs (8 of ``count_op_node``, 39 of the AHB port),
  808 logic cells, no constant, no new register.
- Edit: 601 cells removed with the replaced cones, 808 new cells at most
  11.5 um from their wanted place, 4,935 filler cells taken out around them;
  no clock or scan change (chains as ECO 1, no tail move).
- Hold step, functional mode: 148 slew buffers in the first round, 26 pins of
  the change's cells still over 60 ps on estimates; no delay cell. The eight
  ``count_op_node`` inputs had +146 to +241 ps of setup and +20 to +41 ps of
  hold on estimates. Shift mode: no changed link.
- Route: 47,759 nets' wires destroyed, 166 trunk nets kept, 0 router
  violations after 29 min on 8 threads; 5,297 filler cells put back, 820
  under new cells.
- Frozen exceptions: the edit step's 601 removals, all of the replaced
  cones (``make eco2_except``).

ECO 1's exceptions
~~~~~~~~~~~~~~~~~~

``make eco1_except`` now takes the exceptions from the edit step's cell list,
where each removal carries its cause. On eco1-4 it lists 208 cells of the
replaced cones and one link buffer (``load_slew34557``, a BUFx2 of release
1.3's slew repair on the chain link into a flop that the scan step moved to
another chain's tail), and the instance lists of the start and the final
database show no other removed cell. These are the 209 names of release
1.4's list. The goal ``cells_removed`` is now bounded without filler cells
(671).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, same run (eco1-4)
     - ECO 2 (eco2-1)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS
     - +11.5 ps
     - +12.9 ps
   * - Hold at FF, func / shift
     - +11.8 / +9.5 ps
     - +11.6 / +9.2 ps
   * - Worst data slew at SS
     - 87.0 ps
     - 86.9 ps
   * - Placed cells
     - 47,427
     - 47,782
   * - IR drop
     - 1.25% (8.8 mV)
     - 1.25% (8.8 mV)
   * - Power, func at TT
     - 164.0 mW
     - 164.0 mW
   * - Port skew
     - 20.1 ps
     - 20.2 ps
   * - Trunk wires below M6 (own check)
     - 5
     - 6 (``hclk_trunk_0_0_net``, 3.50 um on M5, moved by the ECO's route)
   * - Bench items, coverage
     - 16 of 16, 97.7% lines, 96.2% branches
     - 16 of 16, 97.8% lines, 96.4% branches

``runs/route.png`` is ECO 2's routed design (eco2-1), from the flow's final
picture, supply nets hidden.

Not run or open
~~~~~~~~~~~~~~~

- Trunk layers stay open (``signoff/pending``), with 6 wires on ECO 2 against
  7 on release 1.4.
- ``signoff run --release`` was not run, since that row is open.
- The derivative was not laid out again: its sources take ECO 2's patches
  and its bench passes at 14 (``runs/n14.rst`` keeps n14-4, which predates
  them).
