Design review
=============

The plan was reviewed against the requirements and the kit's macro views before
design work, by working concrete cases through it. A second review of the plan
added cases R1 to R5. Each fault below was fixed in the plan, and each fix has a
test or a run that shows it. The test names are runs of the top-level testbench
(``test=NAME``) and their named checks, or checks of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - A new node's count was raised from whatever the count macro held. From an
       all-ones start a new L3 node got a count of 0 and was never freed. From a
       random start new nodes looked shared, every update copied them, and L1 ran
       out within 128 updates.
     - high
     - The count is written to one at allocation, before the parent entry is
       written.
     - ``test=review`` check DR1 (insert, fold and reuse of every node of one
       level), run by gate simulation from random and all-ones memory starts
   * - DR2
     - ``hresetn`` passed a two-flop synchronizer in the fabric domain, so writes
       in the two cycles after its release completed OKAY while the port was
       still in reset and were lost.
     - high
     - ``hresetn`` is the fabric's synchronous reset as it stands, timed as an AHB
       input, and is synchronized only into the core.
     - ``test=ahb`` and ``test=fabric_reset``: write and read back in the first
       cycle after ``hresetn`` rises
   * - DR3
     - With ``rst_n`` low for four core cycles, the core side of the command queue
       left reset before the fabric side entered it, read the old fabric pointer
       and replayed executed commands.
     - high
     - Each queue side leaves its flush only when both resets are released, both
       resets have a minimum width of 16 ``hclk`` cycles, and a side clears its
       pointers only once the other side is in flush.
     - ``test=core_reset`` and ``test=fabric_reset``: each reset alone at minimum
       width with commands queued, then a response read in each of the four
       ``hclk`` cycles after ``rst_n`` falls
   * - DR4
     - A next hop common to eight VRFs made by SHARE, changed VRF by VRF,
       unshared every path and filled L4 after about 150 of 800 commands.
     - high
     - INSERT and DELETE have a shared flag that writes through shared nodes
       without copying them.
     - ``test=review`` check DR4: the common route changed with the flag, lookups
       of every VRF and nodes in use checked
   * - DR5
     - A /32 inserted into a VRF without a default route and deleted with an
       empty cover left an all-empty L7 node, and the seven path nodes stayed
       allocated.
     - high
     - A node whose 16 entries are identical, all empty included, is folded, and
       the check repeats upward.
     - ``test=exhaust`` check DR5: /32 routes in many /28s inserted and deleted,
       nodes in use back to zero
   * - DR6
     - Copies went only to the other bank, so with bank 0 of L5 full a copy of a
       bank 1 node failed with 116 nodes free.
     - medium
     - One free map and encoder for each bank. A copy goes to the other bank when
       it has a free node, else to the same bank.
     - ``test=exhaust`` check DR6: one bank filled, then a path through the other
       unshared
   * - DR7
     - SHARE from a VRF never written since a core reset copied stale root
       pointers, raised stale counts and later returned another VRF's routes.
     - high
     - SHARE from a source whose valid bit is clear makes the destination empty
       and valid.
     - ``test=review`` check DR7: SHARE from an unwritten VRF right after a core
       reset, then lookups and INSERTs in the other VRFs
   * - DR8
     - At 13 or 14 node macros, fixed 20 um channels made the row wider than the
       core that a ratio of 1.9 allows.
     - medium
     - The channel width is derived from the outline and must be at least 14 um.
     - Floorplan check in CI at the chosen ``NODE_MACROS``
   * - R1
     - A private route added and deleted again in each of 127 VRFs that share VRF
       0's table leaves every VRF with a private copy of its path, equal to the
       original but never folded, until L1 is full and an INSERT fails with no
       private route in the table.
     - high
     - A MERGE command compares the VRF's path with the source VRF's bottom up
       and points the VRF back at the source's nodes where they are equal,
       releasing the copies.
     - ``test=review`` check R1
   * - R2
     - A shared DELETE that empties a shared node folded it into one parent,
       leaving the other VRF on the node. The route then came back by a shared
       INSERT that built a new node under the first VRF only, and the other VRF
       missed.
     - high
     - A shared command does not fold a node whose count is above one.
     - ``test=review`` check R2
   * - R3
     - A shared INSERT of 0.0.0.0/0 wrote the private root entries of the
       command's VRF and the shared nodes below them, but not the other VRFs'
       root entries, so they had the default route for one sixteenth of the
       address space.
     - high
     - Shared INSERT and DELETE run for every VRF of a group mask set by
       SET_GROUP, before the response.
     - ``test=review`` check R3
   * - R4
     - ``hresetn`` falling just before an ``hclk`` edge cleared the fabric
       pointer, and the core could see the cleared pointer before the
       synchronized reset, take it as a non-empty queue and run a stale entry.
     - high
     - A queue side in flush stops pushes and pops at once but clears its
       pointers only after the other side is in flush.
     - ``test=review`` check R4, and the queue's crossing checks
   * - R5
     - The outcome of a command write to a full queue was not defined, and wait
       states would hang a master that posts commands before it reads responses.
     - medium
     - Such a write gets an ERROR response and is not queued. ``STATUS.CMD_FREE``
       gives the free entries.
     - ``test=ahb`` and ``test=review`` check R5

Review of the first routed runs
-------------------------------

The reports and the picture of route-2 were read against the plan, and cases C1
to C8 came out of that reading. Each row names the run that shows its state.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - ID
     - Finding on route-2
     - Change
     - State and run
   * - C1
     - The clock tree, built by stock settings, caused most timing misses.
       Four delay buffers balanced the register branch against the gated
       branches (insertion 514.6 ps at SS), gates were clocked about 200 ps
       before their registers, the count memories' write clock came 80 ps
       before its data's launch, port registers strayed from the mean, and
       the chains, stitched before the tree, took 7,802 shift-mode hold cells.
     - The clock plan in ``doc/plan.rst`` with numbers. Gates cloned per
       cluster of 16 registers as ICGx4 at the cluster centre, tree on the
       port nets alone, chains re-stitched by clock leaf after the tree,
       shift-mode hold repaired to 5 ps. Sinks split off a leaf net stay at
       leaf depth, and tree nets over 120 um get a BUFx16f
       (runs/route_fifth.rst).
     - Open for the own clock checks only. Route-6: no delay buffer, 56
       functional and 236 shift-mode hold cells at the tree; port registers
       within the sign-off bound at every corner (own check); clk insertion
       449.6 ps and skew 142.8 ps at SS against 400 and 120 ps, best 443.0
       and 132.5 ps on route-4 (runs/route_fifth.rst). The key port
       registers' hold at FF (-2.5 ps on route-6) is fixed by the ECO stage
       with SLVT delay cells: sign-off hold met at every corner on eco-2, the
       release run (runs/route_sixth.rst).
   * - C2
     - The update engine's gate enables come from ``core_reset`` through its
       buffer tree.
     - No RTL change. With the gates at their registers the enable path has
       the cycle less one gate delay.
     - Fixed without an RTL change: route-6 meets setup at SS (+15.6 ps,
       sign-off slack; route-4 +5.1 ps).
   * - C3
     - 68 slew misses after routing on nets that met the limit on placement
       estimates. The repair after global routing was switched off.
     - Repair after global routing on its parasitics with a 25% slew margin,
       output port buffers moved beside their pins before it, and an ECO
       stage on the extracted database in the chain, which routes the block
       again from its guides when it changes a cell.
     - Fixed: eco-2, the release run, has no slew or capacitance miss at
       any corner (sign-off electrical passes). The ECO stage is back in the
       chain with changes chosen by cause (a buffer that splits a long wire,
       a stronger driver on a short net); route-6's ECO had used the
       resizer's general repair, whose BUFx2 strings cost the clock-gate
       enables 146 ps (runs/route_sixth.rst).
   * - C4
     - 227 clock trunk wires below M6 beyond 1 um, mostly on short gated
       subtree nets in the update engine, where a net within one routing cell
       gets no global route on the trunk layers.
     - Clock gates at the leaves remove the gated subtrees.
     - Open: 6 trunk wires below M6 beyond 1 um on route-4, 12 on route-6
       (own check), the best of three routed trees kept in signoff/pending.
   * - C5
     - IR drop of 3.17% on VSS and 2.58% on VDD at the count memories, whose
       supply reached the M8 mesh through their own 0.12 um M5 straps only.
     - M6 and M7 straps of 0.544 um at 10.8 um under the M8 and M9 mesh, M8
       straps every 5.4 um, and the count memories' own M6 and M7 straps at
       4.0 um up to M8.
     - Fixed: route-6 1.42% VDD (9.9 mV) and 1.24% VSS (8.7 mV), sign-off
       ir passes (route-4: 2.71% and 2.55%).
   * - C6
     - 378 M6.W.2 and 32 V7.M7.EN.1 markers at the grid's M5 to M8 via
       stacks.
     - Every via joins two crossing straps (M5-M6, M6-M7, M7-M8, M8-M9).
     - Trial on the floorplan of place-12 with the flow's deck: no marker of
       either rule. Fixed: sign-off drc passes on route-4 and on route-6 with
       its denser grid.
   * - C7
     - The routed database predated two synthesis fixes.
     - route-4 built from a clean clone of 88a8afc.
     - Fixed: sign-off rtl passes on the layout of route-4 and route-6, each
       built from a clean clone.
   * - C8
     - The size argument counted hold cells as size.
     - Restated on cells placed before the tree in ``doc/plan.rst``
       (Sizing).
     - Fixed: place-14 has 41,748 cells before the tree and 21 macros; the
       final database of route-6 has 47,584 cells with the tree, repair and
       hold cells (own check)

Review of release 1.1
---------------------

The records, reports and picture of release 1.1 (eco-2) were read against the
requirements' clock targets, and cases C9 to C13 came out of that reading. All five concern the clock tree, which the three routed trees
before it (route-4 to route-6) had changed only for the port registers, hold
and setup.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - ID
     - Finding on release 1.1
     - Change
     - State and run
   * - C9
     - 1,426 of 8,352 clock pins over the grade's 50 ps at SS: 1,412 register
       clock pins on ICGx4 clones of up to 16 registers (worst 67.8 ps), 14
       memory clock pins on BUFx16f at the end of the wire (worst 72.0 ps),
       two clock-gate pins. The grade record counted only clock pins of
       registers, gates and memories, not the tree's own buffers.
     - Gate cell and cluster size from the Liberty tables at SS
       (``scripts/clock_cells.py``, plan: Clock trees): ICGx8DC_SL for 16
       registers within 20 um. Every level built for 45 ps on placement
       estimates, drivers over it sized up. Each memory clock pin gets a
       buffer beside it. Clock pins reported by class at the tree stage,
       after global routing and in the own clock check; the grade record
       counts tree buffer inputs as clock pins.
     - Fixed: on eco-3 no clock pin is over 45 ps at SS, extracted (worst
       36.4 ps at a trunk buffer, 28.1 ps at a register, 33.5 ps at a clock
       gate, 25.1 ps at a memory; own clock check), against 1,426 pins over
       50 ps on eco-2
   * - C10
     - 12 trunk wires below M6 beyond 1 um: short runs beside tree buffer
       pins, where the router leaves the pin sideways on a lower layer.
     - Tree buffers moved off sites under the M5 straps (whose via columns
       fill M3 and M4) and under the M6 strap pairs. No trunk net inside one
       routing cell: a buffer with a single load stands 10 um from it. Global
       routing keeps clock nets on M6 and M7 in the flow and in the ECO stage;
       the detailed router follows the guides, and no router of the kit's
       flow takes a layer range for single nets.
     - Open: 16 trunk wires below M6 beyond 1 um on eco-3 (12 on route-7
       before the ECO stage), the fourth tree to miss; the best remains 6 on
       route-4. Causes by wire in ``signoff/pending``
   * - C11
     - ``clk`` insertion 449.2 ps against 400 ps: thirteen cells from the pin
       to the latest register, BUFx12 levels every 60 um, three wire buffers
       on one branch and the gates' macro tree.
     - Trees built by script (``flow/clock_tree.tcl``): a root beside each
       clock pin, SLVT trunk levels clustered by load and span, branches,
       leaf drivers. Levels, cells and the prediction (about 380 ps) in the
       plan (Clock trees).
     - Fixed: ``clk`` insertion 330.3 ps at SS on eco-3, extracted (own
       check), 359.5 ps at the tree stage and 368.0 ps at global route on
       their estimates; ``hclk`` 143.5 ps
   * - C12
     - Skew 143.0 ps, from the memories' clock pins at 306.8 ps, hung on the
       register tree beside its leaves, to the latest register at 449.2 ps.
     - Every sink of a clock is the same number of cells from its pin: gate
       clones, leaf buffers and memory buffers are the leaf drivers of one
       tree. No early memory clock is planned.
     - Fixed: ``clk`` skew 49.0 ps at SS on eco-3 (own check), memories
       among the sinks; ``hclk`` 9.1 ps
   * - C13
     - The locked limits hold ``clock_slew_ps = 50`` (sign-off's clock slew at
       TT); the project's copy of the limits did not.
     - The copy of the limits takes it.
     - Fixed: ``signoff run --only lock`` passes (2 of 2 items)

Review of release 1.2
---------------------

The records, reports, pictures and scripts of release 1.2 (eco-3) were read
against its one open target, no clock-trunk wire below M6 by the own check,
and cases C14 to C17 came out of that reading. Their trials and figures are in
``runs/route_eighth.rst``; ``make trunk_wires`` lists each remaining wire with
its class.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - ID
     - Finding on release 1.2
     - Change
     - State and run
   * - C14
     - Six M5 runs on eco-3, four within 0.2 um of an M7 strap: taken for
       vertical steps that found no M7 track beside the straps.
     - Tree buffers keep their pins 0.75 um from every M7 strap (plan, Clock
       trees). The trial then showed the cause to be another: the router's
       repair of its own via and wire shapes where a trunk net's M6 branch
       meets its M7 run (a V6 cut spacing and an M7 spacing violation in its
       first pass), which it makes with every other net absent. The trunk is
       now routed first, on its own (``flow/detail_route_trunk.tcl``).
     - Open: route-8 with the clearance alone had 10 M5 runs, none within
       0.8 um of a strap; with the trunk routed first 3 remain on eco-5 and
       on eco-6; release 1.3 (eco-9) has 2, one from its route
       (``clk_branch_buffer_32_net``, 1.60 um) and one that the ECO stage's
       route made (C17)
   * - C15
     - Five joins of two neighbouring load pins of one trunk net on M2 and
       M3, their pins 0.8 to 2.6 um apart.
     - The loads of a trunk net stand 3 um apart pin to pin (route-8); then 4
       um from each other and from the net's driver (route-11 trial), after
       eco-5 showed five wires joining a branch buffer's output to a leaf
       buffer 1.5 to 2.5 um from it and one join of loads 3.0 um apart.
     - Fixed for joins: 3 on route-8, 2 on eco-5 and eco-6, none on
       route-11 and on release 1.3 (route-12 and eco-9, commit 3fc1a90). The
       runs between a driver and a load under 2.5 um from it are counted
       with the stubs (C16). eco-7's hold miss came from its ECO stage, not
       from this rule (C19)
   * - C16
     - Five stubs beside one pin on M3 and M4, via stacks pushed sideways.
     - Four sites of padding on either side of every tree buffer, set again
       in every session that legalizes.
     - Open: stubs 3 on route-7, 7 on route-8 with the padding; the padding
       did not lower them. Release 1.3 (eco-9) has 5, 1.15 to 6.71 um, each
       beside a pin 0.4 to 3.5 um away
   * - C17
     - The ECO stage's full route raised the count from 12 to 16 though it
       changed no clock cell.
     - The ECO stage keeps the wires of every trunk net whose pins are
       unchanged and reports the count before and after its route.
     - Open: the count held on eco-5, eco-6 (10 to 10) and eco-8 (5 to 5),
       but rose on eco-4 (20 to 21) and on release 1.3's eco-9 (5 to 7): the
       router moves runs of a kept trunk net while it repairs its
       neighbours, with no ECO cell within 3 um. Routing the trunk first in
       the ECO stage as well (trial eco-10) also ended with 7

Review of eco-6 and eco-7
-------------------------

The sign-off report of eco-6 (the clean build of 627cc7e) and the ECO stage's
log of eco-7 (trial 3) were read with their databases, and each fault was
traced in a timing session or a walk of the routed vias. Figures and trials
are in ``runs/route_ninth.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - ID
     - Finding
     - Change
     - State and run
   * - C18
     - Two V1.S.2 markers on eco-6, each where the router put its V1 on the
       M1 finger of an ICGx8DC clock gate's CLK pin, 18.4 and 20.6 nm corner
       to corner from the cell's own cut (rule 23 nm; the router's 18 nm).
       A walk of the routed cuts found a third such case on eco-6 outside the
       checked windows and none on release 1.2.
     - A V1 routing obstruction over each of the clock gates' own cuts, grown
       by 9 nm, before any net is routed; taken off before the final
       database (``flow/cut_keepouts.tcl``).
     - Fixed: release 1.3 (eco-9) has no router V1 within 30 nm of a clock
       gate's cut (``make cell_cuts``), and its sign-off drc passes
   * - C19
     - eco-7's ECO stage left hold at FF at -9.2 ps: its setup repair, on
       three key port registers 2.2 ps short of setup, made the HB4xp67 delay
       cell of a key port path a BUFx4 (35.1 to 12.6 ps at FF).
     - Port registers short of setup are mended in the ECO stage's port
       section (SLVT delay cells); delay cells and hold buffers are held
       through the setup repair, and a second hold repair follows it.
     - Fixed: eco-8 on eco-7's routed database, hold at FF +9.0 ps and
       setup +6.0 ps on the ECO extraction; release 1.3 (eco-9) sign-off
       hold at FF +11.9 ps func and +9.7 ps shift, setup at SS +13.7 ps

Review of ECO 1
---------------

The plan of ECO 1 (the lookup-error interrupt, plan "ECO 1: lookup-error
interrupt") was reviewed against the requirements, the specification of the
AHB port and resets, and the released RTL, constraints and scan check, with
timelines worked by hand (``clk`` edges at 0.909k ns, ``hclk`` edges at
0.5 + 2m ns). Cases E1 to E5 came out of that reading; each was fixed in the
plan before the patch was written. A review of release 1.3's records, README,
pictures and reports, with no flow run, added R1 and R2.

.. list-table::
   :header-rows: 1
   :widths: 6 36 28 30

   * - ID
     - Finding
     - Change
     - Test or run, and state
   * - E1
     - A four-phase handshake whose request rises again once the acknowledge
       has cleared the flag loses an error: the second error's request is
       cleared by the first one's acknowledge, and the fabric sees no new
       edge, so an error whose result leaves after a clear write never sets
       ``LOOKUP_ERROR``.
     - No acknowledge: a pending flag collects events, a toggle changes at
       most once every three core cycles, and the fabric sets the bit on each
       change of the synchronized toggle; a set beats a clear at one edge.
     - ``test=irq``: ``E1 sweep_covers_every_offset``,
       ``error_after_clear_sets_bit`` (an error at each core-cycle offset from
       26 before to 20 after a clear's edge, pairs and bursts of six),
       ``E1 set_clear_edge_rules`` over the whole run. Passes on the patched
       RTL (ECO configuration, bench) and fails with the clear winning over the
       set or with the toggle's spacing removed (doc/verification.rst, "ECO 1
       bench")
   * - E2
     - An event taken from the item 11 counter's enable stops at the
       counter's saturation and leads the result by two core cycles, so
       errors just after a reset are dropped.
     - The event is ``return_error[1]``, the register that feeds
       ``result_error``.
     - ``test=irq_reset``: ``fabric_reset_drops_to_c2_sets_from_c3`` (errors at
       each ``clk`` edge about the fabric reset's end, dropped up to the 2nd
       edge after the 16th ``hclk`` edge and set from the 3rd), the core-reset
       and both-reset steps (``E2 core_reset_first_error_after_sets_bit``).
       With the event taken from the counter's enable the fabric reset steps
       fail. The counter's saturation is out of the bench's reach (2^32 - 1
       errors); a run outside the bench with the counter set near saturation
       passed, and is not in the repository
   * - E3
     - A true four-phase handshake sets the bit of an error one cycle behind
       another 14.5 ``hclk`` cycles after its result, against the bound of 8.
     - The toggle scheme: at worst 2.73 + 0.91 + 6 + 2 ns, about 11.6 ns, under
       six ``hclk`` cycles.
     - ``test=irq`` and ``test=irq_reset``: the monitor's ``E3
       set_within_8_hclk_edges`` over every error result of both runs, with a
       random-spacing stretch of bursts; the largest delay seen is 4 ``hclk``
       edges (``FIGURE lookup_error_set_edges_max``)
   * - E4
     - Four new fabric flops in chains 2 and 3 give a chain of 975 against
       973 elsewhere, and in core chains they make new fabric runs with
       lockup latches. (Synthesis gives six new fabric flops and four core
       ones.)
     - Fabric flops join the fabric run, core flops join core chains near
       them, and chain tails are moved from the longer chains to the shorter
       ones so that all eight are within one flop, with one fabric run.
     - ``make signoff``: ``check_scan`` and ``scan_shift`` on ECO 1's final
       netlist. Fixed: on eco1-2 and on eco1-3 (release 1.4) both pass, chains of 974 to 975 flops with one fabric run.
   * - E5
     - A detailed route of only the touched nets left hundreds of thousands of
       violations in its first pass on route-5, and a ``nets_rerouted`` bound
       from the cone would fail by the route that works.
     - The ECO routes as the flow's ECO stage does, every signal net again from
       its guides with the unchanged trunk nets kept; ``nets_rerouted`` is
       recorded, not bounded.
     - ECO 1's route: router violations, trunk wires below M6 before and after,
       and the frozen figures. eco1-2: 0 router violations, 25,411 nets rerouted (recorded), trunk wires below M6 5 before and 6 after; eco1-3 (release 1.4): 0 router violations, 25,923 nets rerouted, trunk wires 7 before and 7 after (at most 7 allowed); state: met.
   * - E6
     - Found by sign-off of the release run's first ECO pass (eco1-1): rtl,
       equiv and gate-level runs failed on eight engine registers. The scan
       step had moved chain links at their first pin, and eight of those pins
       were repair buffers that a link shared with functional loads, which
       then followed the new flop.
     - A link is moved at the first pin below which it serves the chain alone.
       A comparison of every unchanged cell's input connections, start against
       the ECO's scan database, shows only the changed register inputs and
       buffers that serve the chain alone.
     - Fixed: eco1-2 and eco1-3 (release 1.4) pass rtl, equiv and gatesim (24 of 24).
   * - E7
     - Found by the same sign-off: five chain tails moved between distant
       chains; a moved tail's QN drove 53.5 fF (limit 46.1) and 147 pins were
       over 90 ps at SS.
     - New core flops go one to a core-only chain, a moved tail goes to the
       nearest of the shortest chains (two moves in place of five), and a
       changed link over 40 um gets a BUFx4 for every 80 um.
     - Fixed on eco1-3 (the release 1.4 run): electrical passes, 0 pins over 90 ps at SS. eco1-2 had removed the capacitance miss but left 135 pins over 90 ps: the new cones of 27 ``ahb_hwdata`` inputs hung on the port net (its one load is a delay cell, not the port buffer), each link buffer stood up to 39 um from its driver, links crossed the macro row in a straight line, and new cones had small gates driving up to ten loads. The edit step now reaches the port buffer through the delay cells, puts a link's first buffer beside its driver and one for every 50 um of a path over the macro row where the straight line crosses a macro, and the hold step first mends slew of every net on a new cell's pin (88 buffers on eco1-3, placement estimates, plan "ECO 1: lookup-error interrupt", Layout).
   * - E8
     - The ECO's final SDC was the stage SDC taken over from release 1.3,
       whose exceptions name only release 1.3's cells: the new synchronizer's
       first stage had no one-period bound in it (-463.7 ps in the flow's own
       report). Sign-off reads the project's constraints and was not affected.
     - The finish writes the ECO's SDC again from the project's constraints
       (``eco/sdc.tcl``).
     - Fixed: eco1-2's final SDC comes from the project's constraints (+0.5 ps setup in the flow's own report).
   * - E9
     - Found by sign-off of the release run's second ECO pass (eco1-2): hold at
       FF in the shift mode -4.5 ps on the new chain link
       ``u_engine.stack_todo[67]`` to ``u_error.hold[1]/SI``, which the shift
       hold step had left at +12.4 ps on placement estimates with its 10 ps
       margin.
     - The shift hold step keeps 30 ps on placement estimates for changed
       links (nine delay cells on eco1-3, every changed link at +31 ps or
       more estimated).
     - Fixed on eco1-3: slack passes; the worst hold at FF in the shift mode
       is +9.1 ps on a chain link of release 1.3
       (``u_cmd_fifo.storage[5][13]`` to ``u_cmd_fifo.storage[6][32]/SI``,
       rerouted by the ECO's route; +9.7 ps was release 1.3's worst in the
       same run), not on a changed link.
   * - R1
     - The bench caught 18 of 20 control mutants of release 1.3's draw, and no
       record named the two survivors.
     - Each is named with its place, change and the run that should catch it
       (doc/verification.rst, "Surviving mutants"); the counts run gains a copy
       stopped by a double-bit error, which reaches ``UNDO`` for the first time.
     - Both survivors change no output under any input (a state-machine
       invariant, which the command's proof did not decide), so no test can
       catch them; the new steps fail on two planted faults and raise coverage
       to 97.7% of lines and 96.1% of branches
   * - R2
     - The README's target table mixed trial-stage rows (placed setup of
       place-9, placement estimates of cts-12) with the release's figures.
     - The table gives each target of the requirements against the release's
       measured figure and its run; stage history stays in ``runs/``.
     - README

Review of the derivative n14
----------------------------

The plan of the derivative of 1,792 nodes (plan, "Derivative n14") was reviewed
against the requirements, the released plan, interface, floorplan scripts, RTL,
bench, model and sign-off configuration. Cases D1 to D4 came out of that
reading, and each was fixed in the plan. The state of each row's run is given
in its last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - D1
     - The released bench assumes one bank on L1 and L2. At 14, the counts
       run's SHARE of VRF 1 into VRF 2 and then INSERT of 16.1.0.0/16 in VRF 2
       copy L1 node 0 into the empty bank 1 (node 128), and L2's copy also goes
       to node 128, so the checks of L1 node 1 and L2 node 16 fail. The
       generated cases, written at 12, expect ``BAD_COMMAND`` for bank 1 of L1
       and L2 and ``NO_NODE`` after 128 L1 nodes, and get ``OK``. Filling and
       emptying 1,792 nodes takes about 3,600 commands, about 790 us, beyond
       the 400 us watchdog.
     - medium
     - The derivative's bench patch takes the expected copy targets from the
       level's banks. The case generator and the model's tests take the node
       count, with a case set at 14 for the derivative, and the capacity runs
       get a longer watchdog.
     - Bench at 14, signoff andrias_lpm_n14 (bench, mutants): every run passes
       (counts, exhaust, cases and review included), and a mutant that sends
       copies into the same bank fails the counts run. Covered: 12 of 12
       runs pass at 14, coverage 97.97% of lines and 96.58% of branches,
       mutants 30 of 30 and 17 of 20; two planted faults in the engine's bank
       choice for a copy each fail the counts and ecc runs (verification,
       "Derivative n14")
   * - D2
     - The sign-off feed points were a literal list for release 1.3's 437.51 x
       245.16 um die. On the derivative's die of 464.40 x 260.01 um the last
       VDD column would stay at x = 396.96 um, so the east 67 um (80 um at a
       ratio of 1.90), with L7's two 4 mW macros and its count macro, would
       have VDD bumps on one side only, 37 um from the count macro against
       7 um in release 1.3.
     - medium
     - Feed points generated for the derivative's die by the released rule
       (``derivatives/n14/feed_points.tcl``, which gives release 1.3's list
       exactly on release 1.3's database), adding VDD at x = 440.16 um and VSS
       at x = 459.76 um. The integration notes restate the rule.
     - Sign-off ir on the derivative with the feed points generated for its
       die, the drop at L7's count macro read on both rails. Covered on n14-1
       (``runs/n14.rst``): ir passes, worst 1.20% (8.41 mV) on VDD and 1.04%
       on VSS, both at clock gates in the middle of the stripe; at L7's count
       macro 0.96% on VDD and 0.93% on VSS. ``make signoff_n14`` writes the
       points again from the final database and fails where they differ from
       the committed file
   * - D3
     - Release unchanged, shown by a database hash. Two clean rebuilds of
       release 1.3 have given two different final databases with no script
       changed, and ECO 1's database is built on release 1.3's, so a mismatch
       in the release run proves nothing, and it comes hours after a shared
       script has landed.
     - medium
     - Every input of release 1.3's and ECO 1's stages stays byte-identical.
       The derivative's settings and hooks go into files of its own, CI checks
       the released stages' content stamps, and both released configurations
       are rebuilt to SIGNOFF PASS.
     - CI's content-stamp check of the released stages, and both released
       verdicts in the release run. The stamp check is in CI
       (``scripts/release_stamps.py``): its stamps are those of the inputs of
       release 1.5's stages (release 1.3, ECO 1 and ECO 2), and its fault test fails a changed released
       script, recipe or setting and passes a derivative-only change. The
       release run is still open
   * - D4
     - The plan claimed that the trunk target holds for the derivative with
       the trunk scripts that leave 7 wires below M6 on release 1.4 (router
       repairs at pins and junctions, the ECO route moving a kept trunk net),
       with eight channel drops in place of seven.
     - medium
     - The derivative's pending list carries the row from the start with
       release 1.4's figure. One new measure, different from the three earlier
       attempts, is tried at the trunk pass before the first detailed route:
       the trunk fixed by script (``derivatives/n14/trunk_draw.tcl``).
     - Own trunk-wire check on the derivative's routed and final databases,
       with the figure before and after the trunk measure. Run with the
       router's own count (``runs/n14.rst``): with the released scripts
       (n14-1) 2 wires at the trunk pass, 4 after the route and 5 after the
       ECO stage; with the measure (n14-2) 2 at the trunk pass and 0 after the
       redraw and after the route, and 2 on the final database n14-4, where
       the released ECO stage's route moved ``clk_branch_buffer_16_net``
       (own check); open in ``signoff/pending``

Review of ECO 2
---------------

The plan's ECO 2 section (plan, "ECO 2: engine count read and register writes
in a core reset") was reviewed against the requirements, the interface, the
update engine's and the AHB port's RTL with the patch, and a simulation of the
reset control, both queues and the AHB port. Every place where the engine takes
a node index from an entry was found to go through ``node_at()``, and the cone
figures and bounds to add up apart from G3. Cases G1 to G5 came out of that
reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run, and state
   * - G1
     - The interface started the refusal of ``CMD0``, ``CMD1`` and
       ``IRQ_ENABLE`` writes at the first cycle in which ``CORE_READY`` reads 0,
       which is wrong where it already reads 0. ``hresetn`` low for 16 cycles,
       then ``rst_n`` falls 4 cycles after its release: a write of 4 to
       ``IRQ_ENABLE`` whose address phase ends one edge before the fabric sees
       the core reset gets OKAY while ``CORE_READY`` reads 0, a read right
       behind returns 4, and the register is 0 two edges later.
     - medium
     - The interface (Resets) gives the window from ``rst_n``: two to three
       ``hclk`` edges after the core's synchronizer takes it, with
       ``CORE_READY`` marking its start only where it read 1 before. A write
       before the window gets OKAY and is cleared by the reset ("Requests that
       meet").
     - ECO 2 bench, pass ``reset_edges``
   * - G2
     - MERGE compares entries as stored: two L1 nodes that differ only in an
       entry 0x80000085 against 0x80000005 (both point to L2 node 5) compare
       as different and the merge ends with ABSENT, while the interface said
       that bit 7 is ignored by the update engine.
     - low
     - The interface says that MERGE compares entries as stored. No node is
       lost.
     - Text only
   * - G3
     - The removal bound was 808 x 1.34 = 1,083, where ECO 1's 671 came from
       the exact ratio 46,987 / 35,174 rounded up, which gives 1,080.
     - low
     - 1,080, derived as for ECO 1.
     - ECO 2's configuration, goal ``cells_removed``
   * - G4
     - Writes to ``IRQ_STATUS`` and ``RSP_POP`` get OKAY while the core is in
       reset, though ``LOOKUP_ERROR`` and the response queue's fabric side are
       held by it.
     - low
     - No change: nothing that they carry can be lost (the bit is held at 0
       and the queue is empty). The plan gives the reason.
     - Text only
   * - G5
     - The return of ``CORE_READY`` after a core reset was given twice, as
       about 57 ns in the plan and about 60 ns in the interface.
     - low
     - Given once, in the interface.
     - Text only

The review also noted a risk it could not show: the engine's new cones in
front of ``count_op_node`` are 10 to 13 cells deep and are placed without a
setup repair, against release 1.4's setup margin of 11.8 ps. ECO 2's sign-off
gives its setup slack.

Known weaknesses
----------------

These were found while building and testing the design. None changes a lookup
result, and each is left as it stands for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - ID
     - Case
     - Severity
     - Reason for no fix, and what covers it
   * - W1
     - A double-bit error read in a release leaves nodes allocated until a core
       reset.
     - low
     - Their counts stay too high, never too low, so nothing in use is freed.
       The nodes left are given in the interface (Responses). No test reaches
       it.
   * - W2
     - A DELETE of a route that is absent below shared nodes still copies the
       path before it finds nothing. Lookups are unchanged, but nodes are used
       until a MERGE folds the copies back.
     - low
     - The walk cannot know the route is absent before it reaches the target
       level. MERGE recovers the nodes (check R1).
   * - W3
     - The reference model leaves a copy allocated when a double-bit error stops
       it, while the design releases the copy and lowers the raised counts.
     - low
     - The interface follows the design. No generated case reaches it, so the
       model's cases still agree with the design.
   * - W4
     - A bit error in the kind bits or in bit 7 of a pointer can enable one macro
       of the next level that the lookup then ignores.
     - low
     - Power only, in the cycle of the error.
   * - W5
     - Three or more bit errors in one word can be miscorrected or pass
       unflagged.
     - low
     - Outside the guarantee of any SEC-DED code.
