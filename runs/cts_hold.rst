Clock tree: hold repair with the delay cells
============================================

Runs cts-4 and cts-5 built the clock tree on place-10, which repeats place-9
from the same inputs (WNS -3.5 ps with the project's constraints). Both use the
same tree, so the figures before repair are the same.

In cts-4 the hold repair took the platform's buffer set, in which every
fractional-drive cell is barred, the HB delay cells too. Each hold miss then cost
several BUFx2 cells. The functional repair inserted 6,631 buffers and still left
-23 ps at SS and -40 ps at FF. The shift-mode repair, which works on the chain
paths alone, inserted 9,581 buffers over 8,350 iterations, made no progress in its
last thousand, and stopped on the buffer limit:

.. code-block:: text

   8350 |  0 |  9577 |  0 | +1.2% | -76.172 | -5207.335 | u_lookup.root.level.active$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9581 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

cts-5 frees the four HB*xp67 cells for the two hold repairs alone and restores
the barred set after each. The shift-mode step now keeps what it inserted when it
stops early, so that the misses show at sign-off instead of ending the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Functional hold buffers
     - Setup WNS / TNS at SS (ps)
     - Hold SS / FF (ps)
     - Shift-mode buffers
     - Shift hold SS / FF (ps)
   * - cts-4
     - 6,631
     - -63.5 / -2,717
     - -23.2 / -40.2
     - 9,581, stopped
     - -76 left
   * - cts-5
     - 670
     - -57.3 / -3,001
     - -44.2 / -43.1
     - 7,801
     - +37.8 / +19.8

The functional hold misses left in cts-5 are all on the key port registers
(``u_lookup.port_addr``, ``port_vrf``, ``port_valid``). The input delay counts
from the register nearest the mean clock arrival, which the tree clocks at 413 ps
(early, SS), while it clocks the port registers at 536 ps (late). Setup repair
on these paths leaves little room, and hold repair stops there. The fix is to
bring the port registers to the mean arrival after the tree, which the sign-off
clock check asks for anyway (port registers within 30 ps of the mean).

The shift-mode repair still needs about one delay cell for each link of the
chains, because neighbouring flops in a chain often hang on different leaves.
Stitching the chains by leaf as well as by location would cut that number; it is
not tried yet. The figures are from the placement estimate at both corners, with
the aged derates, OCV and uncertainty.

Port registers and the mean arrival
-----------------------------------

A trial on the cts-5 database (not part of the flow) moved each group of port
registers more than 15 ps from the mean arrival onto a new BUFx8 fed from a
tree net of the right depth, with every candidate timed after a parasitic
estimate. Without a limit on the tree nets' slew it brought all 65 core port
registers within 30 ps of the mean, but one new buffer's input then reached
110.6 ps. The west-edge key registers can reach the mean only from two trunk
nets (``clknet_4_0__leaf_clk_regs`` and ``clknet_4_4__leaf_clk_regs``) whose
sinks already see 100.7 ps and 77.9 ps in the placement estimate, against the
grade's 50 ps for clocks. With that limit kept, 21 of the 65 stayed 30 to 35 ps
off. The trial is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - cts-5
     - Balanced, slew kept
     - Balanced, no slew limit
   * - Worst ``clk`` port register from the mean, SS / FF
     - +38.7 / +30.6
     - +35.3 / +27.9
     - +14.4 / +17.4
   * - Key input hold, SS / FF
     - -44.0 / -41.8
     - -37.1 / -35.3
     - -40.8 / -34.1
   * - Key input setup, SS
     - -19.1
     - -37.5
     - -47.3
   * - Result output setup, SS
     - -23.8
     - +19.0
     - +18.0

The trial also shows that the key input hold miss is not an offset problem. The
register nearest the mean (``u_lookup.node_level[2].stage.key[11]``, behind a
clock gate) is clocked at 420.5 ps early, and ``u_lookup.port_addr[9]`` at
516.7 ps late, although its midpoint is 2 ps from the mean. The two clock paths
share only the ``clk`` port, so the 5% OCV and 6% aging derates over about
470 ps of insertion open a window of about 96 ps against 76 ps of data path.
The next tree must therefore be shorter (the plan's 400 ps) and have trunks
that meet the 50 ps clock slew, before the port registers are balanced.
