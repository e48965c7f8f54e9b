Andrias-LPM integration notes
=============================

Andrias-LPM is one flat hard block, ``andrias_lpm``, on ASAP7. It looks up a
40-bit key on its west edge and returns a 20-bit next-hop index 12 ``clk``
cycles later, and it takes route updates through an AHB-Lite slave port on its
north edge. The core runs at 1.1 GHz and the AHB port at 500 MHz on its own
asynchronous clock. It is timed at SS 0.63 V 100 C at the long-life grade.
What is seen at the ports and in the registers is specified in the interface
note (Andrias-LPM interface).

These notes give what the chip needs to place, connect, time and test the
block. They describe release 1.5: release 1.3 with ECO 1 (lookup-error
interrupt, chains of 974 and 975 flops) and ECO 2 (the engine's count read
and writes refused in a core reset), built in one run from a clean checkout,
release 1.3 from synthesis, ECO 1 on its final database and ECO 2 on ECO 1's
(``runs/eco2.rst``, "Release 1.5 run", eco2-1). Neither ECO moved a cell of
release 1.3 or changed a port, pin, macro, supply strap or outline; ECO 1 hung
its ten new registers on existing clock leaves and ECO 2 added no register,
so the outline, macros, supply and clock tree tables of release 1.3 stand;
where a table gives a measured figure, it names its run. Release 1.3's run is eco-9: route-12,
built from a clean checkout of commit 3fc1a90 from synthesis on, after the
ECO stage, which added 147 cells (delay cells and buffers), resized 45 (44
delay cells made SLVT) and moved no other cell. Outline, macros and supply are
as in route-6. The open item is listed at the end.

Outline and macros
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Die
     - 437.508 x 245.160 um (107,259 um\ :sup:`2`)
     - eco-9
   * - Core
     - 433.188 x 240.840 um, inset 2.16 um on every side
     - eco-9
   * - Placed cells
     - 46,987
     - eco-9, sign-off placement check
   * - Utilization
     - 54.5% (cells 7,087 um\ :sup:`2` and macros 49,384 um\ :sup:`2` over the core)
     - eco-9, sign-off placement check
   * - Signal routing
     - M1 to M7
     - route-6
   * - Supply
     - M8 and M9 mesh, pins on M9
     - route-6

The block uses every layer up to M9, so nothing of the chip may route over it.
Its 21 memories are the kit's 2048x39 single-port macros and 128x64 two-port
register files. The table macros stand in one row along the south edge in level order,
and the count macros stand in the stripe above, each over its level's channel.
Origins are the lower-left corners of the placed macros in block coordinates.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_lookup.root.level.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 2.160, 2.160
     - MY
   * - ``u_lookup.root.level.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 43.686, 2.160
     - R0
   * - ``u_lookup.node_level[1].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 64.044, 2.192
     - R180
   * - ``u_lookup.node_level[2].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 105.570, 2.160
     - R0
   * - ``u_lookup.node_level[3].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 125.928, 2.192
     - R180
   * - ``u_lookup.node_level[3].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 167.454, 2.192
     - MX
   * - ``u_lookup.node_level[4].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 187.812, 2.160
     - MY
   * - ``u_lookup.node_level[4].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 229.338, 2.160
     - R0
   * - ``u_lookup.node_level[5].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 249.696, 2.192
     - R180
   * - ``u_lookup.node_level[5].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 291.222, 2.192
     - MX
   * - ``u_lookup.node_level[6].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 311.580, 2.160
     - MY
   * - ``u_lookup.node_level[6].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 353.106, 2.160
     - R0
   * - ``u_lookup.node_level[7].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 373.464, 2.192
     - R180
   * - ``u_lookup.node_level[7].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 414.990, 2.192
     - MX
   * - ``u_level[1].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 86.022, 174.192
     - R0
   * - ``u_level[2].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 95.472, 174.192
     - MY
   * - ``u_level[3].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 152.658, 174.192
     - MY
   * - ``u_level[4].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 214.542, 174.192
     - MY
   * - ``u_level[5].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 276.426, 174.192
     - R0
   * - ``u_level[6].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 338.310, 174.192
     - R0
   * - ``u_level[7].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 400.194, 174.192
     - R0

Both memories have a single typical Liberty view in the kit, so every timing
and power figure that involves them is an estimate.

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the block's registers, not
from the clock pin, so the chip times each port against the arrival given under
Clocks. Every input is constrained as driven by a ``BUFx4_ASAP7_75t_L`` and every
output as loading 4 fF, which stand for the neighbouring block's port buffer and
about 20 um of wire. The minimum delay is 0 on every port, so each port register
keeps its hold check against data that changes at the clock edge. Every output
comes straight from a register beside its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Clock
     - Outside delay, max / min
     - Left inside
   * - Key in
     - ``key_valid``, ``key_vrf[7:0]``, ``key_addr[31:0]``
     - west, M4
     - ``clk``
     - 590 / 0 ps
     - 289 ps
   * - Result out
     - ``key_ready``, ``result_valid``, ``result_hit``, ``result_error``,
       ``result_nexthop[19:0]``
     - west, M4
     - ``clk``
     - 590 / 0 ps
     - 289 ps
   * - AHB in
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``hresetn``
     - north, M5
     - ``hclk``
     - 900 / 0 ps
     - 1,040 ps
   * - AHB out
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``, ``irq``
     - north, M5
     - ``hclk``
     - 900 / 0 ps
     - 1,040 ps
   * - Chip reset
     - ``rst_n``
     - north, M5
     - asynchronous
     - 909 ps to its synchronizer, no hold check
     -
   * - Clocks
     - ``clk``, ``hclk``
     - north, M5
     -
     -
     -
   * - Scan in (shift)
     - ``scan_en``, ``scan_in[7:0]``
     - south, M5
     - clock of the chain's first flop
     - 3,000 / 0 ps of 10 ns
     - 6,700 ps
   * - Scan out (shift)
     - ``scan_out[7:0]``
     - south, M5
     - clock of the chain's last flop
     - 3,000 / 0 ps of 10 ns
     - 6,700 ps

In ``shift`` the functional ports keep the key port's 590 ps, and in ``func``
the ``scan_out`` pins have a false path because the tester reads them only
while shifting. ``scan_en`` must be held low in functional operation. The key
and result pins lie between y = 173.6 and 238.1 um on the west edge, the AHB
pins, clocks, resets and ``irq`` between x = 163.3 and 254.0 um on the north
edge (``clk`` at 218.75 um), and the scan pins between x = 32.1 and 343.0 um on
the south edge. The abstract gives every pin's exact shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - north edge, x = 218.75 um
     - 909 ps (1.1 GHz)
     - 10 ns, timed together with ``hclk``
     - 30 ps ``func``, 300 ps ``shift`` / 10 ps
   * - ``hclk``
     - north edge, x = 165.32 um
     - 2,000 ps (500 MHz), asynchronous to ``clk``
     - 10 ns
     - 60 ps ``func``, 300 ps ``shift`` / 10 ps

The only paths between the clocks are the command and response queues and the
reset synchronizers, each bounded to one core period inside the block, so the
chip needs no relation between the two.

The mean clock arrival at the registers is the reference of every port budget
above. The arrival at the port registers themselves is measured by the grade
record with the grade's derates of each corner (latest and earliest arrival of
the rising edge).

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Mean at all registers, SS / TT / FF (ps)
     - Port registers at SS, early to late (ps)
     - Port registers at FF, early to late (ps)
     - Run
   * - 41 key input registers
     - ``clk``
     - 287.2 / 223.8 / 194.8
     - 242.9 to 308.4
     - 166.8 to 210.9
     - eco-9
   * - 24 result output registers
     - ``clk``
     - 287.2 / 223.8 / 194.8
     - 244.0 to 308.8
     - 167.8 to 211.4
     - eco-9
   * - 456 AHB input registers
     - ``hclk``
     - 124.9 / 95.1 / 81.5
     - 106.8 to 144.4
     - 69.0 to 94.4
     - eco-9
   * - 35 AHB output registers
     - ``hclk``
     - 124.9 / 95.1 / 81.5
     - 112.5 to 141.5
     - 74.0 to 93.0
     - eco-9

The means come from the sign-off's clock check and the port register
arrivals, earliest with the early derate to latest with the late one, from
``make grade_record`` on eco-9 (runs/route_ninth.rst). The sign-off holds
every port register within 45.45 ps of the mean at every corner, and every one
is within (20.0 ps at most).

Both clock trees are built by the flow's own script and are balanced by
construction: every sink of a clock is the same number of cells from its pin.
``clk`` passes a BUFx24 root beside the pin, one repeater, six trunk levels,
a branch buffer and a leaf driver (the register cluster's clock gate clone or
leaf buffer, or a buffer beside each memory's clock pin), all SLVT. ``hclk``
has two trunk levels. On eco-9 at SS, extracted, ``clk`` reaches its sinks
between 282.5 and 332.6 ps and ``hclk`` between 135.1 and 144.4 ps with the
late derates (own clock check), and no clock pin is over 38.0 ps. The memories
are clocked at the depth of the registers around them, so the chip sees one
latency for each clock at the block's pins.

Resets
------

Both resets are active low, and each must be held low for at least 16 ``hclk``
cycles (32 ns) with both clocks running. The queue flush counts in the plan
(Andrias-LPM plan, Queue flush) are derived from that width.

``rst_n`` is asynchronous. It reaches only a two-flop synchronizer in the
``clk`` domain (``lpm_sync``). Once the synchronized reset is released, the core
stays in reset for 35 more ``clk`` cycles (``CORE_RESET_CYCLES`` of 36 in
``lpm_reset_ctrl``), so any pulse that the synchronizer catches holds the core
for at least 36 cycles (32.7 ns), which ``hclk`` cannot miss. The fabric side
sees the core reset through a second synchronizer on ``hclk``.

``hresetn`` must be released synchronously to ``hclk``, as AHB requires, and it
is timed as an AHB input. The AHB port uses it unsynchronized, so it takes a
transfer in the first ``hclk`` cycle after release. The queues see a copy held
16 ``hclk`` cycles longer (``FABRIC_RESET_CYCLES``), which also reaches the core
through a synchronizer on ``clk``.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_n`` (core reset)
     - ``hresetn`` (fabric reset)
   * - Seen inside
     - 2 to 3 ``clk`` edges after the fall
     - at once in the AHB port
   * - While low
     - ``key_ready`` low, lookups in flight dropped, ``STATUS.CORE_READY`` 0,
       writes to ``CMD0``, ``CMD1``, ``CMD2`` and ``IRQ_ENABLE`` get ERROR
     - ``hreadyout`` high, ``hresp`` low, no transfer taken, lookups go on
   * - Held after release
     - 35 ``clk`` cycles after the synchronizer
     - 16 ``hclk`` cycles, queues only
   * - Ready
     - ``key_ready`` rises about 38 ``clk`` cycles after ``rst_n`` rises, and
       ``CMD2`` is taken once ``STATUS.CORE_READY`` is 1
     - AHB transfers in the first cycle, ``CMD2`` once ``STATUS.CORE_READY``
       is 1 (from the 26th ``hclk`` cycle with ``hresetn`` high)

The interface note (Andrias-LPM interface, Resets and Requests that meet)
gives what each reset clears and the order of events around it.

Registers
---------

The AHB register map, the command and response formats and the interrupt are
specified in the interface note (Andrias-LPM interface, AHB port and Register
map). The port decodes ``haddr[11:0]``, takes single 32-bit accesses only and
never inserts wait states.

Release 1.4 (ECO 1) adds the interrupt cause ``IRQ_STATUS.LOOKUP_ERROR``
(bit 2, sticky, cleared by a write of 1) with its enable, ``IRQ_ENABLE`` bit 2,
and reads version 2 in ``ID`` (0x4C504D02). Writes to ``IRQ_STATUS`` now get
OKAY; in release 1.3 they got ERROR. Software that must see every uncorrectable
lookup clears the bit and then reads ``READ_STATUS`` item 11. No port changed:
``irq`` stays one registered output, and its timing budget is as before. The
interrupt's crossing from ``clk`` to ``hclk`` is one more two-flop synchronizer
(``u_error.toggle_sync``) under the same one-period bound as the others
(interface, "Lookup-error interrupt"; plan, "ECO 1").

Release 1.5 (ECO 2) refuses writes to ``CMD0``, ``CMD1`` and ``IRQ_ENABLE``
with ERROR while the fabric sees a core reset, as ``CMD2`` writes are refused
then (interface, "Resets"). A driver that sets ``IRQ_ENABLE`` after a core
reset waits for ``STATUS.CORE_READY`` to read 1, or repeats a refused write.

Scan
----

Every flip-flop is a scan flop on one of eight chains, stitched by location
after global placement. In releases 1.4 and 1.5 the chains hold 974 or 975 flops: ECO 1
put its six ``hclk`` flops into the fabric run (two into chain 2, four into
the head of chain 3) and its four ``clk`` flops one each into chains 0, 1, 4
and 5, and moved two flops from the tail of chain 3 to the tails of chains 6
and 7. Chain 3 starts with 17 ``hclk`` flops and passes to ``clk`` through the
lockup latch ``scan_lockup_3_0``, and chain 2 is all ``hclk`` flops. Chain *n*
runs from ``scan_in[n]`` to ``scan_out[n]``, and each scan pin is timed on the
clock of the flop next to it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - ``scan_in`` clock
     - ``scan_out`` clock
     - Lockup latches
     - Run
   * - 0, 1, 4, 5, 6, 7
     - 974 each
     - ``clk``
     - ``clk``
     - none
     - eco1-2
   * - 2
     - 975
     - ``hclk``
     - ``hclk``
     - none
     - eco1-2
   * - 3
     - 975 (17 ``hclk``, 958 ``clk``)
     - ``hclk``
     - ``clk``
     - 1
     - eco1-2

In total 7,794 flops are on the chains and none is left off. Clock gates are
ICG cells whose test enable is on ``scan_en``, so every gated register shifts.
The tester shifts at 100 MHz with ``scan_en`` high and ``clk`` and ``hclk``
pulsed together on the same 10 ns waveform. ``scan_in``, ``scan_en`` and
``scan_out`` have 3 ns of the period outside the block.

In ``shift`` the constraints hold every scan flop's SE pin at 1 and time the
chains within and between the clocks. On eco-9 the sign-off finds shift setup
met at every corner (+857.5 ps at SS) and shift hold met at every corner
(+33.1 ps at SS, +18.5 ps at TT, +9.7 ps at FF), after the ECO stage gave 110
chain links under 10 ps a delay cell. The
gate-level shift simulation moves a pattern through all eight chains of the
final netlist unchanged and in order.

Power
-----

The block has one supply, VDD (0.63 V at the SS corner), and one ground, VSS. Each has 20
straps on M9 as its pins, 1.6 um wide and running the core height (y = 2.15 to
243.01 um), with 21.6 um between straps of one net. VDD straps are centred at
x = 8.16 + 21.6 *k* um and VSS straps at x = 6.16 + 21.6 *k* um (*k* = 0 to 19).

.. list-table::
   :header-rows: 1

   * - Mode
     - Power
     - Conditions
     - Run
   * - ``func``
     - 164.0 mW: memories 148.7, clock tree 10.3, registers 2.6,
       logic 2.4 (leakage 2.9 mW of the total); the SLVT clock tree of
       releases 1.2 and 1.3 draws 5.4 mW more than release 1.1's
     - TT, the testbench's workload run (a key in every cycle with
       full-path updates), 101.6 us of activity
     - eco-9, sign-off power check
   * - ``shift``
     - not measured
     - the sign-off analyses the functional workload only
     -

The memory figures rest on the kit's single typical view and are estimates.
The activity comes from a simulation without cell delays, so glitch power is
left out.

The static IR analysis assumed the chip's bumps on the block's M9 straps: on
every second strap of each net (VDD at x = 8.16 + 43.2 *k* um, VSS at
x = 27.76 + 43.2 *k* um, *k* = 0 to 9) and one bump every 50 um along the strap
(y = 22, 72, 122, 172 and 222 um). Each bump feeds three points 6 um apart, so
each net has 150 feed points. The chip's supply must reach the
block at least that densely. The drop is the block's own share of the chip's
budget, and the drop of the chip's grid and package adds to it.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst static drop
     - Where
     - Limit
     - Run
   * - VSS
     - 1.25% (8.8 mV)
     - L2 count memory, (99.7, 190.8) um
     - 2%
     - eco-9
   * - VDD
     - 1.15% (8.1 mV)
     - a clock branch buffer in the count memories' stripe, (226.3, 200.6) um
     - 2%
     - eco-9

The sign-off's ir check passes on eco-9.

Grade
-----

The block is timed at the long-life grade, which ``scripts/grade.tcl``
derives at build time from the installed kit and which may only be tightened.
The kit itself gives a 320 ps maximum transition, no fanout limit and no derate
file, so every figure below is the grade's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
   * - OCV on cells and nets
     - 5% early and late
   * - Aging at SS
     - a further 6% on late cell delays (late factor 1.11)
   * - Clock spread at FF
     - a further 3% either way on clock cells (0.92 / 1.08)
   * - Memories with a typical view only
     - 10% in place of OCV, plus the aging at SS (0.90 / 1.16)
   * - Maximum transition at SS
     - 90 ps on data, 50 ps on clocks
   * - Maximum fanout
     - 24
   * - Clock trunks
     - M6 and M7 only

The timing models of the hand-off carry the grade's derates of their corner.
The grade record shows what the grade costs on eco-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the grade
     - Without aging or clock spread
     - Run
   * - Setup WNS at SS
     - +13.5 ps (the sign-off reads +13.7 ps)
     - +38.0 ps
     - eco-9
   * - Setup TNS at SS
     - 0
     - 0
     - eco-9
   * - Hold WNS at FF
     - +11.9 ps (the sign-off reads +11.9 ps in ``func``)
     - +15.1 ps
     - eco-9
   * - Transitions at SS
     - no data pin over 90 ps (worst 86.9 ps), no clock pin over 50 ps
       (worst 38.0 ps of 8,917, tree buffers included)
     -
     - eco-9

Derivative n14
--------------

The derivative ``andrias_lpm_n14`` is a second hard block with the same ports,
pin order, clocks, resets, registers, grade and budgets as release 1.5, and
twice the nodes on L1 and L2. It is built from its own layout (plan,
"Derivative n14"), so every placement figure below is its own. What is seen at
the ports differs only in capacity (interface, "Derivative n14").

.. list-table::
   :header-rows: 1

   * - Level
     - Banks
     - Nodes (release 1.5)
     - Nodes (n14)
   * - root
     - 2
     - 4,096 entries
     - 4,096 entries
   * - L1, L2
     - 2 (release 1.5: 1)
     - 128 each
     - 256 each
   * - L3 to L7
     - 2
     - 256 each
     - 256 each
   * - All levels
     -
     - 1,536
     - 1,792

Nothing in the block reports its capacity: software takes it from the part's
identification and the table above. Full-path updates copy into the other bank
on every level, so the derivative's update rate is higher than release 1.5's
(bench workload: 1,039.5 against 847.4 thousand a second).

The die is 464.40 x 260.01 um (120,749 um\ :sup:`2`), the core 460.08 x
255.69 um with the same 2.16 um inset. The 16 table macros stand in one row
along the south edge in level order, each level's two banks facing each other
across its own channel of 16.794 um, and the count macros stand in the stripe
over their channels:

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_lookup.root.level.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 2.160, 2.160
     - MY
   * - ``u_lookup.root.level.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 39.312, 2.160
     - R0
   * - ``u_lookup.node_level[1].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 59.670, 2.192
     - R180
   * - ``u_level[1].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 84.186, 174.192
     - MY
   * - ``u_lookup.node_level[1].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 96.822, 2.192
     - MX
   * - ``u_lookup.node_level[2].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 117.180, 2.160
     - MY
   * - ``u_level[2].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 141.696, 174.192
     - MY
   * - ``u_lookup.node_level[2].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 154.332, 2.160
     - R0
   * - ``u_lookup.node_level[3].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 174.690, 2.192
     - R180
   * - ``u_level[3].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 199.206, 174.192
     - MY
   * - ``u_lookup.node_level[3].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 211.842, 2.192
     - MX
   * - ``u_lookup.node_level[4].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 232.200, 2.160
     - MY
   * - ``u_level[4].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 256.716, 174.192
     - R0
   * - ``u_lookup.node_level[4].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 269.352, 2.160
     - R0
   * - ``u_lookup.node_level[5].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 289.710, 2.192
     - R180
   * - ``u_level[5].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 314.226, 174.192
     - R0
   * - ``u_lookup.node_level[5].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 326.862, 2.192
     - MX
   * - ``u_lookup.node_level[6].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 347.220, 2.160
     - MY
   * - ``u_level[6].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 371.736, 174.192
     - R0
   * - ``u_lookup.node_level[6].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 384.372, 2.160
     - R0
   * - ``u_lookup.node_level[7].stage.memory[0].present.ram.ram``
     - ``fakeram7_2048x39``
     - 404.730, 2.192
     - R180
   * - ``u_level[7].u_count.counts.regfile``
     - ``fakeregfile_128x64``
     - 429.246, 174.192
     - R0
   * - ``u_lookup.node_level[7].stage.memory[1].present.ram.ram``
     - ``fakeram7_2048x39``
     - 441.882, 2.192
     - MX

Pins follow release 1.5's order on the same edges: the 65 key and result pins
between y = 173.6 and 238.1 um on the west edge, the 91 AHB, clock, reset and
``irq`` pins between x = 176.7 and 267.5 um on the north edge (``clk`` at
232.19 um, ``hclk`` at 178.76 um), and the 17 scan pins between x = 29.9 and
319.0 um on the south edge, one in each channel mouth. VDD and VSS have 22
straps each on M9 at the released pitch (VDD at x = 8.16 + 21.6 *k* um, VSS at
x = 6.16 + 21.6 *k* um, *k* = 0 to 21).

The derivative's IR analysis takes bumps by the released rule on its own die:
every second M9 strap of each net, VDD from its first strap and VSS from its
second (VDD at x = 8.16 + 43.2 *k* um, VSS at x = 27.76 + 43.2 *k* um, *k* = 0
to 10, so the east end has VDD at 440.16 um and VSS at 459.76 um), one bump
every 50 um along the strap (y = 22, 72, 122, 172 and 222 um), three feed
points 6 um apart a bump. The chip's supply must reach the block at least
that densely.

Measured on the derivative's final database n14-4 (``runs/n14.rst``), which is
not signed off:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup WNS at SS, hold WNS at FF
     - +11.5 ps, +8.8 ps (func and shift)
   * - ``clk`` at the sinks at SS
     - 294.3 to 352.3 ps (skew 58.0 ps); ``hclk`` 138.7 to 148.9 ps
   * - Port skew
     - 13.1 ps (limit 45.45 ps)
   * - Static IR drop
     - 1.20% (8.42 mV); at L7's count macro 0.96% VDD, 0.93% VSS (n14-1)
   * - Power, func at TT
     - 178.7 mW
   * - Scan chains
     - eight of 1,010 to 1,011 flops, one fabric run, one lockup latch
   * - Open
     - five ``scan_en`` buffer inputs at 91.3 to 94.7 ps at SS (limit 90);
       2 trunk wires below M6

The views of n14-4 are written by ``make views BUILD=<build folder>
VIEWS=build/n14/views DESIGN_CONFIG=$PWD/derivatives/n14/config.mk`` and
checked by ``make check_views`` with ``VIEW_RTL=build/n14/src/rtl``; both
passed on n14-4.

Open items
----------

This item is open on eco2-1, with its figure and cause. It is not a sign-off
check.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Clock trunk layers (own check)
     - 6 trunk wires below M6 beyond 1 um, 1.15 to 6.71 um each, on eco2-1
       (5 on release 1.3 and ECO 1 of the same run; 7 on eco-9 and eco1-3;
       release 1.2: 16)
     - M3 to M5 stubs and runs within a few um of a pin of their net, where
       the router mends a via stack or a junction, and one M5 run of a kept
       ``hclk`` trunk net that ECO 2's route moved. The detailed router takes
       no layer range for single nets
