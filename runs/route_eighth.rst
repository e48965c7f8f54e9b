Eighth pass: the clock trunk on M6 and M7 (cts-13 to route-10, eco-4 to eco-6)
==============================================================================

Release 1.2 (eco-3) met every target but one: the own clock check found 16
trunk wires below M6 beyond its 1 um allowance (12 on route-7 before the ECO
stage). The review of release 1.2 sorted them into three classes and a fourth
case for the ECO stage (C14 to C17 in the design review). This pass went at
each class at its cause, found that two of the three causes were not what the
review took them for, and routed the trunk on its own before the other nets.

Each wire below M6 is listed with its class by ``make trunk_wires``
(``scripts/trunk_wires.tcl``): ``m5_run`` for a run on M5, ``join`` for a run
on M2 to M4 with two of the net's load pins within 3 um of it, ``stub`` for a
run beside one pin. It also gives the distance to the nearest M7 strap. On
eco-3 it reads 6 M5 runs (four within 0.2 um of an M7 strap), 5 joins and 5
stubs, as the review had counted by hand.

Trial 1: placement rules for the tree's buffers (cts-13, route-8, eco-4)
-----------------------------------------------------------------------

Commit 41dd817 on route-7's placed database (the clean build of release 1.2,
same clone and placement), tree stage through the ECO stage on 8 threads:

- C14: every tree buffer keeps its A and Y pins 0.75 um from every M7 strap
  (core and memory grids), which also keeps them out of the 1.456 um between
  the straps of a pair.
- C15: the loads of one trunk net stand at least 3 um apart, pin to pin.
- C16: four sites of padding on either side of every tree buffer, set again in
  every session that legalizes (tree stage, shift-mode hold, global route,
  ECO stage).
- C17: the ECO stage keeps the wires of trunk nets whose pins did not change
  and routes every other net again around them.

The tree stage moved 406 tree buffers (243 on route-7) and left no pair of
trunk loads within 3 um; one memory buffer (``clk_macro_15``) found no site
that kept every rule. Its figures on placement estimates at SS: ``clk``
insertion 358.2 ps, skew 53.7 ps, no clock pin over 50 ps (one tree buffer
input at 46.5 ps), setup after repair -16.8 ps, hold at FF -8.0 ps (cts-12:
359.5, 54.9, -14.0 and -7.0). Global routing took 17 min 34 s with no
overflow, detailed routing 22 min.

The routed database had 20 trunk wires below M6, against route-7's 12:

.. code-block:: text

   class    route-7   route-8
   m5_run      4        10
   join        5         3
   stub        3         7
   total      12        20

(both before the ECO stage, classes by ``make trunk_wires``.) No M5 run
of route-8 lies within 0.8 um of an M7 strap, so the straps were not their
cause. The longest, ``clk_trunk_0_21_net`` (3.84 um on M5 at 187.16, 189.46),
lies under the net's own M7 guide (x 186.96 to 187.53 um, y 182.97 to 193.23
um), 2.85 um from the nearest M7 strap; the signal wires beside it include a
0.2 um M7 jog of another net. The ECO stage kept the wires of all 166 trunk
nets and routed every other net again with no violation; the trunk count went
from 20 to 21 (eco-3: 12 to 16), the router having moved one run of
``clk_trunk_0_21_net``. Its other figures: setup +2.0 ps at SS and hold +11.1
ps at FF on its extraction, 107 chain-link delay cells, 11 slew buffers.

Trunk alone
-----------

To see what the router does with the trunk and nothing else, the trunk nets of
route-8's global route were routed alone, the other nets' guides set aside
(8 threads, about 5 minutes):

.. code-block:: text

   trunk alone, with the trunk rule (double spacing on M6 and M7)   10 wires below M6
   trunk alone, without the trunk rule                              16 wires below M6

With no signal wire in the way the router still took ``clk_trunk_0_21_net``
down to M5 at the same place. Its first pass had left a metal spacing
violation on M7 and a cut spacing violation on V6 where the net's M6 branch
meets its M7 run (187.17, 189.63); the later passes cleared both by moving the
run to M5. So an M5 run of this kind is the router's repair of its own via
and wire shapes at a junction of the net, not a strap and not a neighbour. The
trunk rule helps: without it there were more such repairs, not fewer.
