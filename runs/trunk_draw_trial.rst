Trunk drawn and held: trial for the derivative (trunk-1)
=======================================================

Release 1.4 leaves 7 clock trunk wires below M6 beyond 1 um (own clock
check, trunk layers): 5 from the route, where the trunk is routed first and
alone, and 2 from the ECO stage's route, which moved runs of
``clk_branch_buffer_22_net``. We tried one new measure for
``andrias_lpm_n14``: the trunk pass's runs below M6 are redrawn by script on
M6 and M7, and the trunk is then held as special wires through every later
detailed route, so that no router repairs or moves it. The hook is
``derivatives/n14/trunk_draw.tcl``.

All runs are on a copy of release 1.4's clean-clone build (its
``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb``), with the released
``flow/config.mk``, ``FLOW_STAGE=late`` and 4 threads. The derivative's own
database was not built.

The measure
-----------

- Trunk pass. The released ``flow/detail_route_trunk.tcl`` routes the trunk
  first and alone, as before.
- Redraw. Each trunk run below M6 longer than 1 um, as the own check counts
  it, is taken out of the net's wire, and the two sides are joined again on
  M6 (horizontal) and M7 (vertical): from the nearest node at M6 or above
  within 1.5 um of each end, or from a straight via stack (tech vias
  ``VIA23`` to ``VIA67``, the last cut on an M6 track) with pads of the
  layer's minimum area. A join is kept only if its new cuts stand at least
  100 nm from the net's own cuts on the same layer (or on them), and its
  shapes at least the layer's spacing and 40 nm (cuts 50 nm) from other
  nets and the supplies. Ends that are left hanging are pruned. The net is
  written back one path per segment, via and patch, as the router writes
  it, with its non-default rule and its patches.
- Check. The router's rule checker (``drt::check_drc_cmd``) runs on a window
  of the new shapes and 2 um around them; a net with a fault that names it
  goes back to its routed wire.
- Hold. From then on every ``detailed_route`` of the session holds the
  trunk: each trunk net's wire is copied shape for shape (patches too) into
  one special wire, the net is made special, its wire is detached and its
  guides are cleared. After the route the special wire is destroyed, the
  net is made regular, the wire is attached again and the guides restored.

Special nets in extraction
--------------------------

The hold lasts only for the route because extraction does not give special
wires parasitics. On release 1.4's final database, extracted with
``extract_parasitics`` and the platform's rules, SDC of the database, slow
corner:

.. list-table::
   :header-rows: 1

   * - Trunk nets (166)
     - RCX segments
     - ``D_NET`` in SPEF
     - ``clk`` latency max (ps)
     - ``hclk`` latency max (ps)
   * - regular, as released
     - 427,973
     - 48,086
     - 332.65
     - 144.39
   * - special wires only
     - 424,617
     - 47,920
     - 234.41
     - 128.9
   * - special wires and the wire
     - 441,125
     - 48,086
     - 393.8
     - 154.1
   * - held and released
     - 427,973
     - 48,086
     - 332.6
     - 144.4

With special wires only, all 166 trunk nets lose their ``D_NET`` (sign-off's
"every loaded net annotated" would fail) and ``clk`` insertion drops by
98 ps; with both, the same shapes count twice and it rises by 61 ps. After a
hold and release the figures equal the release's (insertion 332.6 and
144.4 ps, skew 50.1 and 9.3 ps).

The own check reads trunk nets by their wire alone: a routed net is one with
``getWire``, and ``clock_trunk_low_wires`` walks the wire's paths. With
special wires only it would see 0 of 166 nets routed and fail trunk layers on
that, not pass; to judge special trunk nets it would have to take their
special wires (non-via boxes below M6, longer side less the width over 1 um)
as routed wires. With this measure the trunk is a regular net outside the
route, so the check needs no change.

Redraw on the routed database
-----------------------------

The redraw and the checker on release 1.4's ``5_2_route.odb`` (every net
routed), against the 5 wires that its trunk pass left:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before
     - Drawn
   * - ``clk_trunk_2_6_net``
     - stub, 1.15 um on M4 beside the driver
     - M4 detour out; driver's stack to M6 at y 180.048, M6 west, M7 step
       of 0.128 um up to the net's M6
   * - ``clk_trunk_1_2_net``
     - stub, 1.15 um on M4 beside ``clk_trunk_0_14/A``
     - stack at the pin to M6 at y 201.616 (the load's own output net holds
       the nearer track), M6 east, M7 step of 0.128 um
   * - ``clk_trunk_0_5_net``
     - stub, 2.88 um on M4 beside ``clk_branch_gate_20/A``
     - stack at the pin, M6 west to the net's M6
   * - ``clk_branch_buffer_32_net``
     - M5 run of 1.60 um
     - M7 run of 1.6 um on the same column
   * - ``clk_branch_buffer_33_net``
     - M3 run of 6.71 um joining two loads
     - M7 run of 6.7 um, M6 jog of 0.06 um on a track 0.128 um below the
       other load's cut

.. code-block:: text

   [INFO FLW-0993] Trunk wires below M6 beyond 1 um before: 5 ...
   [INFO FLW-0965] Trunk redraw: 5 nets with runs below M6 beyond 1 um;
     clk_branch_buffer_32_net: 1 runs redrawn, 0 left, checker clean; ...
     clk_trunk_2_6_net: 1 runs redrawn, 0 left, checker clean.
   [INFO FLW-0993] Trunk wires below M6 beyond 1 um after the redraw: 0

In 10 x 10 um windows around the 5 wires the checker gives 8, 0, 0, 0 and 0
violations, the same as on the database as routed; the 8 are metal spacing
and end-of-line keep-out of two signal nets (``net25229``, ``net24721``) on
M3 at (257.37, 176.9) and (257.37, 184.3). An M6 run put 8 nm off its track
across the first window raised it to 22, so the checker sees a bad shape.
Earlier versions of the redraw gave a short to ``clk_trunk_0_14_net`` (the
load's output stack on the straight M6 track) and min-area faults on the new
pads; these led to the clearance test and the pads. Writing a net back
without its patches (which the path iterator does not give) also gave
min-area faults on untouched pin stacks, so patches are read from the wire's
operations.

Route with the hook (trunk-1)
-----------------------------

``make do-5_2_route`` with ``PRE_DETAIL_ROUTE_TCL`` set to the hook, on
release 1.4's ``5_1_grt.odb``, 4 threads; the released route of the same
database on 8 threads is given beside it:

.. code-block:: text

   [INFO FLW-0978] Trunk routed first: 166 nets, 5 wires below M6 beyond 1 um ...
   [INFO FLW-0965] Trunk redraw: 5 nets with runs below M6 beyond 1 um; ...
                   (all 5: 1 runs redrawn, 0 left, checker clean)
   [INFO FLW-0993] Trunk wires below M6 beyond 1 um after the redraw: 0
   [INFO FLW-0994] Trunk held as special wires for the route: 166 nets.
   [INFO DRT-0199]   Number of violations = 12420.   (iteration 0, 17 min 32 s)
   [INFO DRT-0199]   Number of violations = 1563.    (iteration 1, 18 min 4 s)
   [INFO DRT-0199]   Number of violations = 965.     (iteration 2, 5 min 0 s)
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0995] Trunk released after the route: 166 nets.
   [INFO FLW-0993] Trunk wires below M6 beyond 1 um after the route: 0
   Elapsed time: 1:08:05 (trunk pass and redraw 18 min 34 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Released route
     - Trial
   * - Router violations, iterations 0 to last
     - 12,101 / 1,596 / 975 / 10 / 0
     - 12,420 / 1,563 / 965 / 18 / 0
   * - DRT-0218 or stall
     - none
     - none
   * - Elapsed
     - 38 min 43 s (8 threads)
     - 68 min 5 s (4 threads)
   * - Trunk wires below M6 beyond 1 um (``scripts/trunk_wires.tcl``)
     - 5 (1 M5 run, 4 stubs)
     - 0
   * - ``clk`` insertion, skew at SS (ps), extracted
     - 331.3, 49.7
     - 331.4, 49.7
   * - ``hclk`` insertion, skew at SS (ps), extracted
     - 143.5, 8.6
     - 144.7, 9.7
   * - Nets with a ``D_NET``
     - 47,939
     - 47,939

The route converged as the released one does, with the trunk held as
special wires, and the trunk came back as regular routed nets: the own
check's wire walk and extraction see all 166, and the clock insertion is
within 1.2 ps of the released route's.

What was not checked
--------------------

- The ECO stage with the hold. The hook can run as the stage's script
  (``RUN_SCRIPT`` = the hook, ``TRUNK_DRAW_HOLD_ONLY=1``,
  ``TRUNK_DRAW_THEN=flow/eco.tcl``); a session in that mode was seen to
  replace ``detailed_route`` with the holding one, but no ECO route ran with
  it, so the 2 wires of the ECO stage are not shown gone.
- Final stage, GDS and sign-off's drc deck on a held and redrawn trunk. The
  new shapes were judged by the router's own checker only, in windows.
- The derivative's own database; the redraw's margins are in 1 nm units and
  the hook stops on another database unit.
- A diode added to a trunk net between two routes: the hold leaves a net
  whose pins changed to the router; that path did not occur.
- Two earlier starts of this route were stopped while the hook still
  changed; the figures above are from the final hook.
