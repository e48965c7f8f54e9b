Andrias-LPM plan
================

Andrias-LPM is the longest-prefix-match engine of an edge-router chip. It maps
a 40-bit key (8-bit VRF and IPv4 destination) to a 20-bit next-hop index through
a leaf-pushed multibit trie of fixed stride 4, and it keeps identical subtrees
folded into shared, reference-counted nodes. The chip has eight engines, one per
600 Gb/s packet pipeline. The block is closed flat as ``andrias_lpm`` on ASAP7
at 1.1 GHz (SS, 0.63 V, 100 C) at the long-life grade. What is seen at the ports
and registers is specified in the interface note.

Table
-----

The root is indexed by the VRF and the top four address bits, and seven
stride-4 levels consume the remaining 28 bits.

.. list-table::
   :header-rows: 1

   * - Level
     - Key bits
     - Entries
     - Banks
   * - root (0)
     - ``vrf[7:0]``, ``addr[31:28]``
     - 4096, 16 for each VRF
     - 2, selected by ``vrf[7]``
   * - L1 to L7
     - L\ *k* reads ``addr[31-4k:28-4k]``
     - 16 for each node, 128 nodes for each bank
     - 1 or 2 (see Sizing)

Every entry is 32 bits, stored with seven check bits in one 39-bit word of a
2048x39 macro. A node is 16 aligned words, so the word address of entry *i* of
node *n* is ``{n[6:0], i}`` and ``n[7]`` selects the bank. A root word address is
``{vrf[6:0], addr[31:28]}``. No adder is needed in the pointer step.

.. list-table::
   :header-rows: 1

   * - Bits
     - Empty
     - Leaf
     - Pointer
   * - [31:30]
     - 0
     - 1
     - 2
   * - [29:26]
     - 0
     - 0
     - 0
   * - [25:20]
     - 0
     - prefix length, 0 to 32
     - 0
   * - [19:0]
     - 0
     - next hop
     - child node in [7:0], [19:8] zero

Kind 3 is reserved and reads as an uncorrectable entry, and so does a pointer in
an L7 entry. At a one-bank level, bit 7 of a node index is ignored, so a pointer
to node 128 + *n* is one to node *n* for the lookup and for the update engine's
counts, copies and releases. A leaf keeps the length of its route, because
inserts and deletes decide by it which expanded entries a route owns. A node at
level *j* whose entry is a leaf answers every address below that entry with the
leaf. The all-zero word is a valid code word holding an empty entry.

Every node of L1 to L7 has a 16-bit reference count: the number of entries in the
table, at the level above, that point to it. At most 4,096 root entries or 16 x 256
node entries point into one level, so 16 bits never overflow.

SEC-DED code
~~~~~~~~~~~~

Every table word holds a 32-bit entry ``d[31:0]`` in bits [31:0] and seven check
bits ``c[6:0]`` in bits [38:32]. We use an odd-weight column code of the Hsiao
kind, so a single error gives an odd syndrome and a double error an even, non-zero
one. The code is linear with even parity and no inverted check bits, so the
all-zero word is a code word holding an empty entry, and zero-filled memory reads
as empty. One encoder (``lpm_secded_encode``) and one decoder
(``lpm_secded_decode``) serve the lookup pipeline and the update engine.

The H matrix is generated as follows:

- Data bit *i* (0 to 31) has the *i*-th 7-bit value of weight three in ascending
  numeric order, leaving out 0x07, 0x1C and 0x70. Column *i* starts 0x0B, 0x0D,
  0x0E, 0x13 and ends 0x58, 0x61, 0x62, 0x64, 0x68.
- Check bit *j* (0 to 6) has the column with bit *j* alone.
- Check bit *j* is the XOR of the data bits whose column has bit *j* set.

Leaving out those three values gives every row 13 or 14 data bits, so each
syndrome bit is an XOR of at most 15 word bits, four gate levels deep. The rows
as 32-bit data masks are:

.. list-table::
   :header-rows: 1

   * - Check bit
     - Data mask
   * - 0
     - 0x112C4B5B
   * - 1
     - 0x225495AD
   * - 2
     - 0x44992636
   * - 3
     - 0x88E238C7
   * - 4
     - 0x0F03C0F8
   * - 5
     - 0xF003FF00
   * - 6
     - 0xFFFC0000

The decoder forms the syndrome ``s`` as the XOR of the stored and the recomputed
check bits and gives:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - ``single_error``
     - ``double_error``
     - Data out
   * - zero
     - 0
     - 0
     - as stored
   * - odd weight
     - 1
     - 0
     - a data bit is inverted when all three bits of its column are set in ``s``
   * - even weight, non-zero
     - 0
     - 1
     - not defined

A single error in any of the 39 bits is therefore corrected (a check-bit error
leaves the data as stored), and every double error is flagged. Three or more
errors can be miscorrected or pass unflagged, as with any SEC-DED code. Users
never take the data of a word with ``double_error`` set.

Prefix placement
~~~~~~~~~~~~~~~~

A route of length *L* is stored at target level *d*, where *d* = 0 for
*L* <= 4 and *d* = ceil(*L*/4) - 1 otherwise. At that level it fills the
expansion range of 2\ :sup:`4(d+1)-L` entries that starts at the level's
nibble of the prefix with its low 4(*d*\ +1)-*L* bits cleared (the 16 root
entries of the VRF for *L* = 0). Leaf pushing copies a leaf down into a new node
when a longer route has to pass through it, so every address is answered by the
first leaf or empty entry that its walk meets.

Lookup pipeline
---------------

A lookup reads one entry at each level, one level per cycle, and nothing inside
stalls. Each trie step runs from a macro's registered output through the 2:1 bank
mux, the SEC-DED correction and the pointer step to the next macro's address
pins, with no register in between. A register in every step would add eight
cycles to a latency bound that has seven to spare, so every step must close in one
cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Key register captures the key port
   * - 1
     - Root macros capture their address, VRF-valid bit registered
   * - 2 to 8
     - L1 to L7 macros capture their address
   * - 9
     - L7 entry corrected, result register
   * - 10, 11
     - Return registers along the stripe
   * - 12
     - Result output register drives ``result_*``

Latency is therefore 12 cycles against the bound of 19. The remaining key bits,
the result so far and the flags move in stage registers beside each level. A
lookup that meets a leaf or an empty entry carries its result through the
remaining stages and leaves the deeper macros disabled. A lookup of a VRF whose
valid bit is clear returns a miss without using its root entry.

A single-bit error is corrected and the lookup goes on. A double-bit error or a
reserved kind ends it with ``result_error`` set, and is counted. The lookup
counters saturate and count each lookup once, however many entries it corrected.

``key_ready`` is low in one cycle of every eight. That bubble reaches level *k*
exactly *k* cycles later, and in that cycle the level's macros take the update
engine's request (one read or one write on each bank) instead of a lookup. Each
level registers the engine's request once beside its channel and returns read
data through its own register onto a bus that only one level drives at a time.
Lookups therefore sustain 7/8 of 1.1 GHz, 962.5 million a second against the
960 million required. That margin is 0.26%, so no slot beyond the update slot
may be taken from lookups.

Count units and free maps
-------------------------

Each node level has a count unit on one 128x64 two-port macro, four 16-bit counts
to a word (word ``node[7:2]``, lane ``node[1:0]``, written with the lane's bit mask).
The unit takes one read, write, increment or decrement each cycle. The read data
is registered by the macro, and the lane select, the increment or decrement and the
bypass of a write still in flight to the same word run from that register to the
write port in one cycle, because the engine sends back-to-back changes to one word
when it copies a node whose children are neighbours.

The free maps are one flip-flop for each node with a find-first-free encoder for
each bank. After a core reset every node is free. The 256 VRF-valid bits are
flip-flops in the root stage.

Update rate
-----------

At one slot in eight a one-bank level takes 32 slots (256 cycles) to copy a node,
because a read and a write on one bank need two slots. A two-bank level reads one
bank and writes the other in each slot, 17 slots (136 cycles). With the update
applied during the copy of the target node, a full-path update at 12 node macros
copies L1 and L2 in one bank and L3 to L7 across banks, about 2 x 256 + 5 x 136 =
1,192 cycles, plus a walk of about 100 cycles. The requirement of 500,000 updates
a second at 1.1 GHz allows 2,200 cycles. If every copy must stay in its own bank
(DR6) the copies take 7 x 256 = 1,792 cycles, still within the bound.

Update engine
-------------

The engine takes one command at a time from the command queue and is the only
writer of the table, the counts, the free maps, the VRF-valid bits and the group
mask. It reaches the memories through the lookup pipeline's slots: one read or
write on each bank of a level in every eight cycles. It issues one memory request
at a time. A request may read one bank and write the other bank of a level in the
same slot.

In every command but ``WRITE_RAW`` the engine writes an entry only when its value
changes. The exceptions are a new node, whose 16 entries are all written, and the
first command on a VRF whose valid bit is clear, which writes all 16 of its root
entries empty before it runs.

The operations below are given in the order in which the engine carries them
out. The reference model follows the same order, so both pick the same nodes.

Walk
~~~~

INSERT and DELETE walk from the VRF's root entries to the node that holds the
target level, reading one entry at each level on the way. At level *j* < *d*
the entry at the prefix's nibble is handled as follows.

- A pointer to node *n*: without the shared flag, *n* is unshared first (see
  Copy-on-write). The walk goes on in *n*, or in its copy.
- INSERT, a leaf or an empty entry: a new node is allocated at level *j* + 1,
  its count is written to one, its 16 entries are written with the leaf or empty
  entry (leaf pushing), and only then is the parent entry rewritten to point to
  it.
- DELETE, a leaf of length *L*: the same as for INSERT, so that the leaf can be
  split. This happens where an earlier fold had lifted the route's leaf.
- DELETE, any other leaf or an empty entry: the route is not in the table. The
  command ends with ``ABSENT``.

The walk keeps a stack of one node and one entry index for each level.

Update of the target node
~~~~~~~~~~~~~~~~~~~~~~~~~

In the node at level *d* every entry of the expansion range is visited in
increasing order.

- INSERT writes a leaf of length *L* with the new next hop into every empty entry
  and every leaf whose length is at most *L*. Leaves of a greater length belong to
  longer routes and are kept.
- DELETE replaces every leaf whose length equals *L* with the cover (a leaf with
  the cover length and next hop, or an empty entry). Other entries are kept.
- A pointer entry is followed depth first: the child is unshared without the
  shared flag, and all 16 of its entries are visited with the same rule. This
  push-down carries a short route to every leaf below it.

Fold
~~~~

A node whose 16 entries are identical and hold no pointer (one leaf everywhere,
or all empty) is folded: its parent entry is rewritten with that entry, and the
node is released. The check is made on every node that the push-down has
finished, and then on the walk's nodes from level *d* upward. The upward check
runs after every INSERT and DELETE that reaches its target node, even when no
entry changed, stops at the first node that does not fold, and never folds the
root entries.

The engine first compares the entries that it has just handled. Only when they
are identical, hold no pointer and the node's other entries are not known does it
read the node's entries from entry 0 in order, and it stops at the first that
differs. A shared command does not fold a node whose count is above one, because
other parents still point to it. It reads the node's count only after the
entries are found identical.

Copy-on-write
~~~~~~~~~~~~~

A node whose count is above one is unshared before it is changed:

1. A new node is allocated at the same level and its count is written to one.
   Counts are written at allocation and never assumed, because the count macros
   hold whatever was there before.
2. The 16 entries are copied, corrected and encoded again, and the count of every
   child that an entry points to is raised by one.
3. The parent entry is rewritten to point to the copy.
4. The old node's count is lowered by one.

Where the copy is the target node or a pushed-down node, the 16 entries are
copied with the update rule applied to the leaves and empty entries of the range
(all 16 in a pushed-down node) and the children's counts raised, which gives the
same table in half the slots. The copy is then linked and the old count lowered,
and only then are the pointers of the range pushed down, in entry order.

Bank choice
~~~~~~~~~~~

Each bank has its own free map and find-first-free encoder, and the lowest free
node of a bank is taken. A copy goes to the bank other than the original's when
that bank has a free node, and to the same bank otherwise, so a copy usually reads
one bank and writes the other in one slot. A new node from leaf pushing goes to
bank 0 when it has a free node, else to bank 1. When neither has one, the command
ends with ``NO_NODE``.

Release and free
~~~~~~~~~~~~~~~~

Releasing a node lowers its count by one. A node whose count reaches zero has the
children that its entries point to released in entry order, depth first, and is
then freed. Each entry is read and its child released before the next entry is
read. An L7 node is freed without a read, and so is a folded node, which holds no
pointer. The engine returns a node to its free map only when at least 16 cycles
have passed since the last table write that it carried out, so no lookup in
flight can still read the node after it is reused (a lookup reads the deepest
level 7 cycles after the root).

SHARE, CLEAR and MERGE
~~~~~~~~~~~~~~~~~~~~~~

SHARE visits the 16 root entries in order. For each, the source and destination
entries are read, the count of the source's node is raised, the destination entry
is rewritten with the source entry, and the node that it pointed to is released.
Raising before releasing keeps a node that both entries point to above zero. A
source whose valid bit is clear gives empty entries (DR7).

CLEAR visits the 16 root entries in order, as SHARE does: each is rewritten empty
and the node it pointed to is then released.

MERGE walks the destination and the source along the prefix, as far as both have
pointers, down to level *d*. Then, from the deepest level upward, the
destination's node at each level is set against the source's. Levels where both
point to one node are passed over. Otherwise the two nodes are compared entry by
entry, destination then source, and the first entry that differs ends the merge.
A destination node that holds exactly the same 16 entries is merged: the source
node's count is raised, the destination's parent entry is rewritten to point to
it, and the destination node is released. A source whose valid bit is clear, or a
source equal to the destination, merges nothing.

Group commands
~~~~~~~~~~~~~~

INSERT and DELETE with the shared flag run once for each VRF of the set made of
the command's VRF and the group mask's VRFs, in increasing VRF order. A VRF of the
set whose valid bit is clear is made empty and valid at its turn. Shared nodes are written in place, so a route that the group has in
common is written once into each shared node and into every VRF's private nodes
above it. The status is the first failure, else ``OK`` when any VRF had the route
to delete, else ``ABSENT``.

Failures
~~~~~~~~

A double-bit error or a reserved kind in any entry that the engine reads ends the
command with ``ECC``, and no free node ends it with ``NO_NODE``, both with the
level. The engine stops before its next write, so the table stays consistent
with the writes done so far.

Clocks and resets
-----------------

The core runs on ``clk`` (0.909 ns) and the AHB port on ``hclk`` (2.0 ns). The
two clocks are asynchronous, and both run during reset. The command queue
(``hclk`` to ``clk``, 96 bits) and the response queue (``clk`` to ``hclk``,
64 bits) are the only data crossings. Each is an eight-entry FIFO with Gray
pointers, and its head entry is copied into a register of the read domain. The
other crossings are the reset synchronizers. Every crossing goes through the
two-flop wrapper ``lpm_sync``, and every flop resets synchronously.

Reset distribution
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Source
     - Used by
   * - ``core_reset``
     - ``clk``
     - ``rst_n`` through ``lpm_sync``, held 35 more cycles after release
     - the whole core, the core side of both queues
   * - ``core_reset_fabric``
     - ``hclk``
     - ``core_reset`` through ``lpm_sync``
     - ``CMD0``, ``CMD1``, ``IRQ_ENABLE``, the fabric side of both queues
   * - ``fabric_reset``
     - ``hclk``
     - ``hresetn`` as it stands
     - the AHB port
   * - ``fabric_reset_stretched``
     - ``hclk``
     - ``hresetn``, held 16 more cycles after release
     - the fabric side of both queues
   * - ``fabric_reset_core``
     - ``clk``
     - the held copy of ``hresetn`` through ``lpm_sync``
     - the core side of both queues

The fabric sees the core reset through ``core_reset`` and never through its own
synchronizer on ``rst_n``. A pulse of ``rst_n`` that the core misses therefore
has no effect anywhere, and one that the core catches lasts at least 36 ``clk``
cycles (32.7 ns), which ``hclk`` cannot miss. The AHB port uses ``hresetn``
unsynchronized so that it takes a transfer in the first cycle after release.
Only the queues use the held copy, which also makes a one-cycle ``hresetn``
pulse visible to the core.

Queue flush
~~~~~~~~~~~

Each side of a queue has a flush request, the OR of the two resets as seen in
its own clock. From the cycle in which the request rises the side takes no push
or pop and shows the queue empty and full. After the request falls the side
counts its own cycles. It clears its pointer once the peer is certain to be in
its flush too, and leaves the flush once the peer's cleared pointer is certain
to have passed its own synchronizer.

A change crosses ``lpm_sync`` in two or three edges of the receiving clock, so
the peer sees a reset at most 2.7 ns later in ``clk`` and 6 ns later in
``hclk``. A side with period *T* and a peer with period *Tp* clears after *C*
cycles, with *C* x *T* > 3 x *Tp*, and leaves after *H* cycles, with *H* x *T*
>= (3 + *Cp*) x *Tp* + 3 x *T*, where *Cp* is the peer's clear count. We add one
cycle of margin to each. The counts are derived in ``lpm_async_fifo`` from the
two periods.

.. list-table::
   :header-rows: 1

   * - Side
     - Clock
     - Pointer cleared after release
     - Flush left after release
   * - command write, response read
     - ``hclk``
     - 3 cycles (6.0 ns)
     - 9 cycles (18.0 ns, 16.0 ns needed)
   * - command read, response write
     - ``clk``
     - 8 cycles (7.3 ns)
     - 18 cycles (16.4 ns, 14.7 ns needed)

Both flushes end well within the 32 ns minimum reset width, so for a reset of
legal width the sides leave their flushes when the resets are released. After a
fabric reset of any legal width, the 16 held cycles and the 9 of the flush put
``STATUS.CORE_READY`` at 1 from the 26th ``hclk`` cycle with ``hresetn`` high
(interface, "Requests that meet"), which also gives its return after a core
reset.

The update engine is not reset by ``hresetn``. A command that it took before a
fabric reset runs to its end, so the table stays consistent, and its response is
dropped. A flag, set when a flush meets an open command, accepts the engine's
push and discards it, so the response never lands in the emptied queue.


Sizing
------

Node capacity sets the size. ``NODE_MACROS`` is the number of 2048x39 node
macros, 10 to 14 (1,280 to 1,792 nodes). Every level has one bank, and the extra
banks go to L5, L4, L6, L3, L7, L2 and L1 in that order, so every read mux is 2:1
and a node index is 8 bits. At 12 the middle levels L3 to L7 have two banks and L1
and L2 one.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - 2048x39 macros
     - 2 + ``NODE_MACROS``
     - 20.33 x 166.6 um each
   * - 128x64 macros
     - 7
     - 8.36 x 33.6 um each
   * - Macro area at 12
     - 49,390 um\ :sup:`2`
     - 14 x 3,387 + 7 x 281
   * - Lookups
     - 962.5 million/s
     - 7/8 x 1.1 GHz, against 960
   * - Full-path update
     - about 1,300 cycles
     - see Update rate, against 2,200
   * - Latency
     - 12 cycles
     - against 19

The choice of ``NODE_MACROS`` is made at the first synthesis of the whole design,
to come nearest to about 50,000 placed cells. At 12 the first full synthesis gave
34,468 cells (7,496 flip-flops, 203 clock gates), and the design placed with scan
flip-flops at about 40,000 cells before the clock tree and timing repair. At 14,
L1 and L2 would each gain a second free map of 128 flip-flops with its encoder
(about 700 cells each in the unit synthesis) and a second bank mux, about 1,750
cells in all. We keep 12, the planned size: the plan's floorplan, the testbench's
exhaustion runs and the reference model's cases are at 12, and the clock tree,
hold repair and scan buffering still add several thousand cells. The choice
should be looked at again with the cell count of the first routed run.

Size at the first pass and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``NODE_MACROS`` stays at 12. The size to compare against is about 50,000 placed
cells and 21 SRAM macros. Hold delay cells and tree buffers are repair, not size,
so the comparison counts the cells placed before the clock tree: 41,749 at 12
(place-11) and 41,711 with the fixed outline (place-12), with 21 macros. At 14 the
design would have 23 macros and about 1,750 more cells. Neither choice moves the
cell count far, and 12 matches the macro count exactly, so 12 is the nearer of
the two. The earlier estimate of 55,369 cells after the tree (cts-5) counted
10,321 hold cells, most of them on the scan chains, which the re-stitched chains
no longer need.

The RTL is frozen at commit 7685279. The synthesized netlist of the frozen RTL
has 35,174 cells with the present synthesis script (7,784 flip-flops, 212
clock gates). At 52% starting utilization and an aspect ratio of 1.80 the core
is 433.19 x 240.84 um (104,329 um\ :sup:`2`) and the die 437.51 x 245.16 um
(107,259 um\ :sup:`2`).
Later RTL changes need a reason from a report, a review or a failing test.

Floorplan
---------

The outline is fixed at the size of the RTL freeze: a core of 433.19 x 240.84 um
(892 rows) in a die of 437.51 x 245.16 um, with a 2.16 um margin. It was sized for
52% utilization at an aspect ratio of 1.80, where utilization is the synthesized
cell area plus the macro area over the core area. The floorplan script builds the
core from the macro row and the channel width (21.168 um) and reports the
starting utilization, which the floorplan check holds to 52% +- 0.5.

The 2048x39 macros stand in one row along the south core edge, flush with it, in
level order from west to east. Their pins are on one long edge on M4, read data at
one end and address and clock at the other. They form pairs (the root, L1 with L2,
then L3 to L7), and the two macros of a pair face each other across a channel that
holds the level's bank mux, SEC-DED logic, pointer step and stage registers.
Orientations put one level's read data and the next level's address pins at the
same end of the row. At 12 node macros they are, west to east: root MY and R0, L1
R180 and L2 R0, L3 R180 and MX, L4 MY and R0, L5 R180 and MX, L6 MY and R0, L7 R180
and MX. Each step's wire then runs about 40 to 60 um across two macros, and L7's
read data ends at the top of the row, next to the stripe.

The channel width is derived from the outline as (core width - 20.33 um x macros)
/ channels, and must be at least 14 um, because rows under 14 um beside a macro get
no taps (DR8). A fixed 20 um channel would make the row at 14 node macros 485 um
wide, beyond the 475 um core that a ratio of 1.9 allows.

The placer left to itself draws each level's logic towards the engine and the
return path in the middle of the stripe, which cost the trie steps up to 305 ps.
The flow therefore sets each level stage's registers out over its channel and
holds them there through global placement, then releases them for repair and
legalisation. The step's logic then settles between the two macros it joins.

The stripe north of the row, about 70 um, holds the key and result registers at its
west end, the return path, the update engine, the free maps and the VRF bits in its
middle next to the AHB port, and the seven count macros, each above its level's
channel with its count unit. Pins: ``key_*`` and ``result_*`` on the west edge, the
AHB port, ``irq``, clocks and resets on the north edge with ``clk`` at its middle,
and ``scan_*`` on the south edge.

Power, clock and scan
---------------------

M1 and M2 carry the followpin rails, M5 straps (0.12 um at 5.4 um) cross the rows
and the macros' M4 pins, M6 and M7 straps (0.544 um, a pair every 10.8 um) lie
under M8 straps (1.6 um, a pair every 5.4 um) and M9 straps (1.6 um, a pair every
21.6 um), and the M9 straps are the block's supply pins. Every via joins two
crossing straps. A stack from M5 straight to M8 would leave an M6 pad as tall as
the M8 strap, over the 0.64 um M6 width limit, and V7 cuts without M7 enclosure.
Signals route on M1 to M7, so the M8 straps cost no routing.

The count macros set the drop. Each draws about 7 mW (11 mA a rail) in
8.4 x 33.6 um, some 25 W/mm2 against 1.5 W/mm2 for the block, and two of them
stand 1.1 um apart. Each has its own M5 straps at 2.16 um over its M4 pins and its
own M6 and M7 straps (0.544 um at 4.0 um) in place of the core ones, which take
the current straight up to every M8 strap that crosses it. The rest of the drop is
the sideways path in M8 to the nearest bump of each rail, which the dense M8
straps keep short. With the grid of route-4 (M8 at 21.6 um, core M6 and M7 over
the count macros) sign-off read 2.71% on VSS; a static analysis in OpenROAD on
the placed database with the sign-off bump points read 3.26% for that grid and
1.44% for this one. The budget is 2% for each rail, with 4 mW for each 2048x39
macro and 1 mW for each 128x64 macro.

The clock plan, for each clock at SS with the grade's derates:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Insertion delay
     - 400 ps at most at any sink
   * - Skew
     - 120 ps at most across the sinks of one clock, memories included
   * - Port registers
     - within 30 ps of the mean arrival of the clock's registers
   * - Clock slew
     - 50 ps at SS at every pin on a clock net, tree buffers included; the
       tree is built for 45 ps on placement estimates, which leaves 5 ps for
       the routed wire
   * - Trunk layers
     - M6 and M7 for every net that feeds a tree buffer, with double spacing;
       the nets from the leaf drivers to the sinks use lower layers

Clock trees
~~~~~~~~~~~

Both trees are built by ``flow/clock_tree.tcl``, not by the tree builder, so
that every sink of a clock is the same number of cells from its pin. The tree
builder's own tree put the clock gates on a macro tree of their own and the
memories beside its leaves, and its levels of BUFx12 at 60 um left route-6 at
449.6 ps of insertion and 142.8 ps of skew. From the sinks up:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Bound
     - Drives
   * - Clock gate clone
     - ICGx8DC_SL
     - 16 registers within 20 um
     - its cluster, from the cluster's centre
   * - Leaf buffer
     - BUFx12f_SL
     - 16 free-running registers within 40 um
     - its cluster, from the cluster's centre
   * - Memory buffer
     - BUFx12f_SL
     - one memory clock pin
     - a stub to the pin, beside it
   * - Branch
     - BUFx16f_SL
     - 40 fF within 50 um
     - clock gates alone or buffers alone, never both
   * - Trunk levels
     - BUFx16f_SL
     - 40 fF within 60, 120 and 240 um, then unbounded in span
     - the level below, until one buffer is left
   * - Root
     - BUFx24_SL
     - a repeater every 80 um of feed
     - from beside the clock pin to the top of the trunk

A cluster's load counts its input pins and a Steiner estimate of its wire,
(width + height) x sqrt(n / 2) at the 0.176 fF/um of M6. A trunk level that
would join nothing gets its bound raised by a fifth at a time, since it would
add a cell to every path for no gain. A buffer with a single load is set 10 um
toward the core's centre, so that the net between them leaves its routing cell
and gets a global route on the trunk layers. The memories' clock pins are
taken off the port nets before the tree and get a leaf buffer each, so they sit
at the depth of the registers that launch into them and capture from them.

The gate cell and the cluster size come from the Liberty tables at SS
(``scripts/clock_cells.py``: 40 ps input slew, 0.46 fF a register clock pin,
cluster wire estimated as above over 20 um, delay with the 11% late derate):

.. code-block:: text

   Gate                  12 sinks (22.8 fF)   16 sinks (27.3 fF)   24 sinks (35.5 fF)
                         slew / delay ps      slew / delay ps      slew / delay ps
   ICGx4_R                87 / 80             103 / 88             132 / 103
   ICGx5_L                60 / 59              71 / 64              89 / 73
   ICGx6p67DC_L           44 / 41              52 / 45              66 / 52
   ICGx8DC_L              38 / 39              44 / 42              56 / 48
   ICGx8DC_SL             33 / 32              39 / 34              49 / 39

The wire estimate is an upper bound: route-6's ICGx4_R clones reached 67.8 ps
after routing, which the table gives for about 17 fF. ICGx8DC_SL keeps 16
registers under 45 ps with room to spare, where ICGx8DC_L would need the whole
margin. The DC gates' 5.9 fF clock pin is what bounds the branches: at 40 fF a
branch takes about five clock gates.

The cells are SLVT because a level costs less in it: BUFx16f_SL takes 37 ps at
30 fF at SS with the derate, where BUFx24_L takes 49 ps. A path from the pin
passes the root, one repeater, six trunk levels on ``clk``, a branch and a leaf
driver. With about 33 to 40 ps a level and the feed's wire, the prediction was
about 380 ps of insertion, and 50 to 70 ps of skew from the spans of the lower
levels, which join clusters 60 to 240 um apart on wires of unequal length. The
tree stage's figures against this prediction are in the run record
(``runs/route_seventh.rst``).

After legalization each tree buffer is moved, if it must, to the nearest site
where four rules hold:

- its pins lie under no M5 strap (whose column of M2 to M5 vias fills M3 and
  M4) and it stands under no M6 strap pair, so the via stack from each pin to
  M6 goes straight up;
- its pins keep 0.75 um from every M7 strap, of the core's grid and of the
  memories' grids. The 0.75 um takes in the 1.456 um between the two straps
  of a pair, so no pin stands inside a pair, and leaves about eleven M7 tracks
  (0.064 um pitch) beside the nearest strap for the vertical step above the
  pin. Trunk runs over the count memories are not steered: their grid leaves
  1.456 um, about 22 M7 tracks, between straps 2 um apart;
- the loads of one trunk net stand 4 um apart pin to pin, from each other and
  from the net's driver, some seven of the global route's 0.57 um routing
  cells, so that their guides do not overlap and the router does not join
  them below M6 (3 um between loads alone, on the unreleased eco-6, still left
  one join of loads 3.0 um apart and five between a branch buffer and a leaf
  buffer 1.5 to 2.5 um from it);
- four free sites on either side (0.22 um, six M3 tracks), kept as padding on
  the buffer itself in every session that legalizes after the tree: the tree
  stage, shift-mode hold, the global route stage and the ECO stage. The
  padding holds 0.12 um2 free beside each of the 565 tree buffers, 66 um2 in
  all, or 0.9% of eco-3's 7,089 um2 of cell area, spread over the core.

These rules came from the review of release 1.2 (C14 to C16 in the design
review). Their trial (route-8, ``runs/route_eighth.rst``) showed that they do
not by themselves keep the trunk off M5: the remaining M5 runs lay 0.8 um and
more from any M7 strap, and the router took the same run to M5 with every other
net absent. They stay in the flow, but their own effect on the count has not
been separated from that of the routing order below.

The global route keeps clock nets on M6 and M7 (``MIN_CLK_ROUTING_LAYER``),
and the trunk nets carry a rule of double spacing there. The detailed router
follows guides only as a cost, so the trunk is routed first and on its own
(``flow/detail_route_trunk.tcl``): the other nets' guides are set aside, the
router routes the 166 trunk nets with every track free, and the guides are
put back for the flow's detailed route, which keeps the trunk's wires and
routes the rest around them. The ECO stage likewise keeps the trunk's wires
wherever its pins are unchanged, and its log counts the trunk's wires below M6
before and after its route; its router may still move runs of a kept net
while it repairs the net's neighbours (eco-9: 5 to 7), and routing the trunk
first in the ECO stage too did no better (trial eco-10). Neither router takes a layer range for single
nets, and the wires below M6 that remain are the router's own repairs at
junctions of a trunk net and at its pins (run record).

Every ICG cell of the library has V1 cuts of its own in its pins and
obstructions. The router's rules hold 18 nm between V1 cuts, and it put its V1
on the M1 finger of clock gates' CLK pins 18.0 to 20.6 nm from the cell's own
cut, where the kit's rule V1.S.2 wants 23 nm corner to corner (two markers at
sign-off on eco-6). Before any net is routed, a V1 routing obstruction covers
each of the clock gates' own cuts, grown by 9 nm, so that the router keeps its
18 nm from the grown box, at least 27 nm from the cut itself
(``flow/cut_keepouts.tcl``); the pins keep their M2 shapes for access, and the
obstructions are taken off before the final database is written.

The tree is sized on placement estimates: a driver of a pin over 45 ps is sized
up along BUFx12f, BUFx16f and BUFx24 (SLVT). The resizer's design repair leaves
clock nets alone, so after global routing the clock pins are reported by class
against the grade's 50 ps, and again after routing by the own clock check.

A clock gate high in the tree is clocked earlier than its registers by the depth
of the subtree below it, which the enable path loses. With the gates at the
leaves the enable path has the whole cycle less one gate delay.

Scan has eight chains balanced to within one flip-flop, stitched by location after
global placement. The fabric flip-flops form one run with a lockup latch where a
chain changes clock domain, and no chain ends on a synchronizer's first stage.
Clock gates are ICG cells behind a wrapper with their test enable on ``scan_en``.

Repair after routing
--------------------

The ECO stage (``flow/eco_shift.tcl``, ``flow/eco.tcl``) works on the routed
database with its extracted parasitics, read at both corners. It makes three
kinds of change, each chosen for the cause of its miss, and no general repair:

- Shift-mode hold. The flow times the functional mode, so chain links get
  their hold repair once, after the tree, on placement estimates. A session in
  shift mode finds every link under 10 ps and chooses for it the smallest RVT
  delay cell that reaches the margin while shift-mode setup keeps 50 ps.
- Slew. A net with a pin over 85% of the limit gets one BUFx12f at the centre
  of its loads. The misses left by the repair after global routing are long
  nets of the core reset's fan-out tree, whose slew comes from the wire more
  than from the driver, so a larger driver would not mend them. On route-6 the
  resizer's ``repair_design`` buffered the same nets with strings of BUFx2 and
  BUFx3 on its own wire estimates, which cost the clock-gate enables 146 ps of
  setup.
- Hold and setup at the key port registers. Their window is narrow at both
  ends: on route-6 the input path needed 66 ps at FF for hold and could take
  219 ps at SS for setup, a ratio of 3.3 with the grade's derates, while the
  RVT delay cells of the port repair take 3.4 (HB4xp67: 33 ps at FF, 114 ps at
  SS). The SLVT delay cells take about 2.3, so on a port register under 8 ps of
  hold or 5 ps of setup the path's delay cells become SLVT; where hold is then
  the smaller margin, a further SLVT delay cell goes in front of the D pin, of
  the size that leaves the most of the smaller margin.

The resizer's general repairs come after these: a hold repair, and a setup
repair only if setup still misses. Delay cells and hold buffers are held
(dont-touch) through the setup repair, and a second hold repair, which breaks
no setup, follows it if hold then misses. Without that, the setup repair of
trial eco-7 made an HB4xp67 delay cell of a key port path a BUFx4 and left hold
at FF at -9.2 ps (``runs/route_ninth.rst``).

The margins cover the envelope derates of the two-corner session (hold at FF
reads about 4 ps worse there than at sign-off) and the change from a second
detailed route. Only new and resized cells move in legalization. The router
does not mend a routed database (on route-5, with the changed nets' wires alone
destroyed, its first pass reported over 700,000 violations), so every signal
wire is destroyed and every net is routed again from its global route guide,
which the untouched nets keep. The stage fails unless the router leaves no
violation, placement is legal and no antenna fault is added.

Timing constraints
------------------

One SDC covers both modes, ``func`` and ``shift``, and is read once per mode and
corner at sign-off. It is arranged by clock and then by port group, in ps and fF.
Both modes define the clocks ``clk`` and ``hclk`` on their ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - Setup uncertainty
     - ``scan_en``
   * - ``func``
     - 909 ps
     - 2000 ps, asynchronous to ``clk``
     - 30 ps on ``clk``, 60 ps on ``hclk``
     - held at 0
   * - ``shift``
     - 10 ns
     - 10 ns, timed together with ``clk``
     - 300 ps
     - held at 1

Hold uncertainty is 10 ps on both clocks in both modes.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so once the tree
is built every port register is judged against the same reference. Before the
tree the delays are taken against the ideal clock. Every input is driven by a
BUFx4 (drive 4), which stands for the neighbouring block's port buffer, and every
output carries 4 fF, about 20 um of wire and one register input.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``key_valid``, ``key_vrf``, ``key_addr`` in
     - ``clk``
     - 590 ps
     - 909 - 590 - 30 = 289 ps, about 60 um of wire
   * - ``key_ready``, ``result_*`` out
     - ``clk``
     - 590 ps
     - 289 ps
   * - ``ahb_*`` in and out, ``hresetn`` in, ``irq`` out
     - ``hclk``
     - 900 ps
     - 2000 - 900 - 60 = 1040 ps
   * - ``scan_in`` in, ``scan_out`` out (``shift``)
     - the clock of the chain's first or last flop
     - 3000 ps
     - 10000 - 3000 - 300 = 6700 ps

The minimum delay is 0 on every port, so each port register keeps a hold check
against data that changes right at the clock edge. In ``func`` the ``scan_out``
pins have a false path, because the tester reads them only while shifting.
In ``shift`` every scan flop's SE pin is held at 1, and the flop then takes SI
alone (its Liberty function). Paths from the other clock into the D pins, such
as those into the synchronizers' first stages, keep their setup bound there but
have no hold check, since the two shift clocks are unrelated.

The trie step has no port in it, but it sets the clock. From a macro's registered
output to the next macro's address pins it gets

  909 - 30 (uncertainty) - 253 (macro clock to output) - 58 (macro setup) = 568 ps

for the bank mux, the SEC-DED correction, the pointer step and the wire. The macro
clock to output is 218 ps in its only Liberty view, and 253 ps once the typical-view
and aging derates below are applied.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between ``clk`` and ``hclk`` ends on the first stage of a two-flop
synchronizer (the Gray pointers of both queues, the reset views and, with ECO 1,
the lookup-error toggle) or on a queue's read register. We do not use clock groups, which would leave these paths
unbounded. Instead, in ``func`` each path from the other clock into a first stage,
and each path from a queue's words, has a maximum delay of one core period (909
ps) without clock latency and no hold check. The bound keeps the bits of a Gray
pointer within one core cycle of each other.

``rst_n`` is asynchronous. It has the same 909 ps bound to its synchronizer and no
hold check. ``hresetn`` is timed as an AHB input.

Long-life grade
~~~~~~~~~~~~~~~

The grade is written at build time by ``scripts/grade.tcl`` from the installed
kit. It reads the Liberty limits of the standard cells and memories, the
platform's derate file where there is one, and its routing layers, and takes the
stricter of the kit's value and the grade's. The kit gives 320 ps as its maximum
transition, no fanout limit and no derate file, so the grade's figures bind. An
override in the environment may only tighten a figure, and the script stops with
an error on a looser one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, early / late
     - Clock cells, early / late
     - Nets, early / late
     - Typical-view memories, early / late
   * - SS
     - 0.95 / 1.11
     - 0.95 / 1.11
     - 0.95 / 1.05
     - 0.90 / 1.16
   * - TT
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.90 / 1.10
   * - FF
     - 0.95 / 1.05
     - 0.92 / 1.08
     - 0.95 / 1.05
     - 0.90 / 1.10

These are the 5% OCV, plus 6% aging on the late cell delay at SS and 3% either
way on clock cells at FF. The 2048x39 and 128x64 memories have one typical view
for every corner, so they take 10% in place of the OCV, plus the aging at SS.
The percentages add, so the late factor at SS is 1.11 for cells and 1.16 for
memories.

In every mode and corner the maximum transition is 90 ps on data and 50 ps on
clocks, and the maximum fanout is 24. Clock trunks, from the root to the last
buffers before the registers, are routed on M6 and M7 only.

The derates depend on the corner being timed. Sign-off reads one corner per
session and names its role, so each corner gets its own factors. OpenSTA keeps
one set of derates for each mode (``set_timing_derate`` has no corner option, and a
library-cell derate follows the cell that the netlist is linked to), so the
flow's session with the slow and fast corners together takes the envelope: cells
0.95 / 1.11, clock cells 0.92 / 1.11 and memories 0.90 / 1.16 at both corners. This
costs a few hold buffers at FF and a little setup margin at SS, against the
sign-off corners.

ECO 1: lookup-error interrupt
-----------------------------

ECO 1 adds ``IRQ_STATUS.LOOKUP_ERROR`` and ``IRQ_ENABLE`` bit 2 (interface,
"Lookup-error interrupt"). It is made on release 1.3's final database as
``make signoff`` builds it, and the released ``rtl/``, ``tb/`` and flow scripts
stay as they are, so that the stages above still build that database.

Function and crossing
~~~~~~~~~~~~~~~~~~~~~

The event is ``u_lookup.return_error[1]``, the register that feeds
``result_error``, brought out of the lookup as ``error_event``. The new module
``lpm_error_irq`` holds the core side (``pending``, a two-bit ``hold`` count and
``toggle``), the toggle's two-flop synchronizer (``lpm_sync``, ``toggle_sync``)
and the fabric side (``seen`` and the sticky bit). The AHB port gets
``IRQ_ENABLE`` bit 2, a write flag for ``IRQ_STATUS`` and the new ``ID``. The
toggle changes at most once every three core cycles (2.73 ns), longer than an
``hclk`` period, so the fabric samples every change; the constraints' rule for
every synchronizer first stage (Crossings and asynchronous inputs) bounds its
wire to one core period with no hold check, and the sign-off configuration
lists it as a synchronizer crossing. Each side is in reset by its own domain's
reset or the other's synchronized one; the fabric side's last value follows the
synchronized toggle in reset, so a change made while it is in reset sets
nothing.

Patch and synthesis
~~~~~~~~~~~~~~~~~~~

``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch`` apply to a copy of ``rtl/`` and
``tb/`` under ``build/eco1/src`` (``make eco1_src``), which
``eco/eco1/design.json`` names. The patched RTL goes through the frozen
synthesis script into ``build/eco1/flow``; that netlist is the ECO
configuration's ``files.synth``. Synthesis adds ten flip-flops (four on ``clk``:
``u_error.pending``, ``u_error.hold[1:0]``, ``u_error.toggle``; six on ``hclk``:
``u_error.toggle_sync.first`` and ``.data_out``, ``u_error.seen``,
``lookup_error``, ``u_ahb.write_irq_status``, ``u_ahb.irq_enable[2]``) and no
clock gate. It names the released ``u_lookup.return_error[1]`` after the new
wire (``lookup_error_event``); the cone script recognizes it by its inputs and
keeps the released name.

Changed cones
~~~~~~~~~~~~~

Synthesis of the whole block maps unchanged logic differently from one run to
the next: between the released and the patched netlist, 4,479 register data
inputs have other cones by structure. ``eco/cone.tcl`` therefore compares
functions. Every leaf (register and macro output, input port) gets a fixed
random value of 256 bits from its name and every cell the value of its Liberty
function; an input whose value differs is changed. Random values seldom reach
a decode term of some twenty inputs, so the data inputs of the AHB port's
registers, whose module the patch changes, are compared by exact tables over
every combination of their leaves where a cone has at most 16, and taken as
changed where it has more. On the patched netlist this gives 49 changed
register inputs: the ten new registers, ``irq`` (changed in value), and 38 of
the port's registers whose cones are wider than 16 leaves (``ahb_hrdata``,
``ahb_hreadyout``, ``ahb_hresp``, the write flags). Their cones hold 502 logic
cells and no constant; the command words and the first two enable bits
compare equal by their exact tables and stay as they are.

Layout
~~~~~~

``eco/edit.tcl`` works on release 1.3's final database and writes a
database after each step:

1. Logic: the new registers are created as scan flops under their synthesized
   names; the 502 cone cells are copied with their connections, leaves found by
   name (a register's output, an input port's buffer output); each changed
   register input is moved to its new cone, and logic that then drives nothing
   is removed, back through its inputs. An input port's value is taken at its
   port buffer's output, reached through any single-load delay cells of the
   port hold repair between the port and the buffer.
2. Placement: each new cell starts at the mean place of the cells that it
   connects to (a new register also at its domain's anchor, the lookup's return
   registers or the AHB port's enable registers, and never at a new register of
   the other clock), filler cells are taken out within 5 um along the row and
   two rows either way, and legalization moves only the new cells while every
   other cell is locked.
3. Clock: each new register joins the nearest leaf of its own clock that a
   free-running leaf buffer drives and that has fewer than 16 registers (the
   tree's cluster bound), so that the leaf stays within its fanout and the
   grade's 50 ps clock transition.
4. Scan: the new flops go into the chains after the nearest flop of their own
   clock, fabric flops into the fabric-only chain up to its share and the rest
   into the fabric run at the head of the mixed chain, core flops one to a
   core-only chain; core flops are then moved from the longest chains' tails
   to the nearest of the shortest ones until all eight chains are within one
   flop, with no chain ending on a synchronizer's first stage. A link is moved
   at its first pin below which it serves the chain alone, so that a repair
   buffer that a link shares with functional loads keeps them. A changed link
   over 40 um gets BUFx4 buffers along it, one for every 50 um, the first
   beside its driver and the rest at equal lengths of its path, clear of the
   macros; a link whose straight line crosses a macro runs over the macro row
   (up, along and down again).

``eco/hold.tcl`` then works on placement estimates. In the
functional mode it first mends slew: every signal net on a pin of a new cell
whose slew is over 60 ps at the slow corner (two thirds of the grade's 90 ps,
for the change from estimates to extraction) gets a BUFx4 beside its driver,
or half way to its loads where they stand more than 30 um away; on a net that
a release cell drives, the buffer takes only the new loads with at least
40 ps of setup, so that the release's own loads see no new stage; a slew
buffer's net still over is sized up, three rounds. It then times the changed
pins alone, in the functional mode (the changed register inputs, to the flow's
20 ps hold margin) and in the shift mode (the scan inputs whose link changed,
to 30 ps: the release run's second ECO pass had 10 ps, and a link estimated at
+12.4 ps ended at -4.5 ps at FF), and puts up to two SLVT delay cells in front
of a pin that falls short. ``eco/route.tcl`` routes as the flow's ECO stage does: a global
route, every signal wire destroyed but those of the trunk nets whose pins are
unchanged, the clock gates' V1 keep-outs, and a detailed route from the guides
(E5 of the review: a route of only the touched nets left hundreds of thousands
of violations on route-5). The filler cells that the change took out go back
under their own names where their sites stayed free, and the other gaps get
new fill. The flow's finish writes the final database, its parasitics and the
GDS, and ``eco/sdc.tcl`` writes the final SDC again from the project's
constraints, since the stage SDC taken over from release 1.3 names only
release 1.3's cells and so left the new synchronizer's first stage without its
one-period bound.

Bounds of the frozen figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Derived from the patch's synthesized cone before the first layout run:

- ``cells_moved``: 0. Every unchanged cell is locked.
- ``cells_added`` at most 2,010: 502 logic cells and 10 registers, at most two
  delay cells on each of the 49 changed register inputs and on each of at most
  30 changed chain links (158), and at most two new filler cells beside each of
  these 670 cells, in the gap on either side (1,340). The frozen check counts
  no filler cell, which leaves room for the BUFx4 buffers on long chain links
  that the scan step was given after the release run's first ECO pass (one
  for every 50 um of a changed link's path over 40 um: 37 on release 1.3's
  database) and the slew buffers that the hold step was given after its
  second (88 on release 1.3's database, placement estimates).
- ``cells_removed`` at most 671: the logic replaced, which does what the new
  cone does but the interrupt, at most the new cone's 502 cells times the
  growth of the released design from synthesis to its final database (35,174 to
  46,987 cells, 1.34). The frozen check counts no filler cell, so the filler
  cells taken out under the new cells are not part of the bound.
- The frozen table's exceptions (``signoff/andrias_lpm_eco1.except.toml``) are
  the cells that the edit step lists as removed, each with its cause (a
  replaced cone, or the link buffer of a chain tail that the scan step moves),
  and the new registers, written by ``eco/frozen_except.py`` from the edit
  step's cell list (``make eco1_except``). The script stops where the instance
  lists of the start and the ECO's final database differ from that list in any
  cell but a filler, so a cell removed by any other step cannot pass unlisted.
- ``nets_rerouted`` is recorded, not bounded: the route takes every signal net
  again.
- Trunk wires below M6 beyond 1 um (own check): no more than release 1.3's 7.

ECO 2: engine count read and register writes in a core reset
-------------------------------------------------------------

ECO 2 mends two faults of release 1.4 on ECO 1's final database as ``make
signoff`` builds it, with its own sign-off configuration
(``signoff/andrias_lpm_eco2.toml``, named ``andrias_lpm_eco2``) under the same
locked limits. ``rtl/``, ``tb/`` and ECO 1's patches stay as released.

Function
~~~~~~~~

- The walk reads the count of the child of a pointer on the path to decide
  copy-on-write. It now takes the child's index through ``node_at()``, as
  every other node index taken from an entry does, so at a one-bank level a
  pointer with bit 7 set reads the count of node *n* and not that of node
  128 + *n*, which no node uses and which holds whatever the count macro held.
- The AHB port refuses writes to ``CMD0``, ``CMD1`` and ``IRQ_ENABLE`` with the
  two-cycle ERROR while the fabric side sees the core reset
  (``core_reset_fabric``), which also holds these registers at 0. The
  refusal joins the term
  that refuses ``CMD2`` when the command queue has no space, through a map of
  the three word offsets like the port's other access maps. The other two
  writable words behind the core reset keep OKAY, as nothing that they carry
  can be lost: ``LOOKUP_ERROR`` is held at 0, so a write of 1 to
  ``IRQ_STATUS`` bit 2 finds nothing to clear, and the response queue is in
  its flush, so a write to ``RSP_POP`` finds no response to pop.

No register, port or crossing is added, and the scan chains are unchanged.

Patch and synthesis
~~~~~~~~~~~~~~~~~~~

``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch`` apply after ECO 1's patches to
a copy under ``build/eco2/src`` (``make eco2_src``), which
``eco/eco2/design.json`` names. The patched RTL goes through the frozen
synthesis script into ``build/eco2/flow``, and the ECO runs the scripts of
ECO 1 (``eco/``) with ``ECO_NAME`` set to ``eco2``, which prefixes every new
object and report. The derivative's sources take both patches too.

Changed cones
~~~~~~~~~~~~~

Against ECO 1's netlist, the comparison by random values finds no changed
input. The engine's change sits behind a decode of its state, the level and
the walk's flags that random values of 256 bits do not reach, so the registers
of the engine's count operation node (``count_op_node[7:0]``) are compared by
exact tables, as the AHB port's are. Their cones are wider than 16 leaves and
are therefore taken as changed. This gives 47 changed register inputs (the 8
node bits, and 39 of the port: ``ahb_hrdata``, ``ahb_hreadyout``,
``ahb_hresp``, ``cmd_push`` and the four write flags) with 808 logic cells and
no constant. Without the engine's registers in the scope the comparison gives
39 inputs and 473 cells and leaves the engine's fault in the layout.

Layout
~~~~~~

The steps are those of ECO 1 on ECO 1's final database: the cones are copied
and the logic that they replace is removed, the new cells are placed beside
their drivers and loads with every other cell locked, the hold step mends slew
and hold of the changed pins on placement estimates, and the route, the
flow's finish and the final SDC follow. With no new register, the clock and
scan steps change nothing.

Bounds of the frozen figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Derived from the patch's synthesized cone before the first layout run:

- ``cells_moved``: 0. Every unchanged cell is locked.
- ``cells_added`` at most 1,104: the 808 cone cells, at most two delay cells
  on each of the 47 changed register inputs (94), and slew buffers on at most
  a quarter of the cone cells (202; ECO 1 needed 88 for 512 new cells).
- ``cells_removed`` at most 1,080: the replaced logic, at most the new cones'
  808 cells times the released design's growth from synthesis to its final
  database (46,987 / 35,174, rounded up as for ECO 1). Filler cells are not
  counted.
- The frozen table's exceptions (``signoff/andrias_lpm_eco2.except.toml``) are
  written from the edit step's cell list as for ECO 1 (``make eco2_except``).
- ``nets_rerouted`` is recorded, not bounded.
- Trunk wires below M6 beyond 1 um (own check): no more than release 1.4's 7.

Derivative n14
--------------

The derivative ``andrias_lpm_n14`` is the released engine (release 1.5) with ``NODE_MACROS``
at 14, the top of the accepted range, for a router line with larger tables.
Every level from L1 to L7 has two banks of 128 nodes, 256 a level and 1,792 in
all, and the block has 16 macros of 2048x39 and seven of 128x64. Its function is
release 1.5's apart from the capacity (interface, "Derivative n14"): ports,
registers, ``ID``, the 12-cycle latency, 962.5 million lookups a second and one
update slot in eight on each bank are unchanged. It is a new layout from
synthesis to GDS, not an ECO, signed off as its own level under the released
limits with a die ceiling of 124,000 um\ :sup:`2`.

Sources and build
~~~~~~~~~~~~~~~~~

- RTL: ``rtl/`` with ECO 1's patch and then ``derivatives/n14/rtl.patch``, which
  sets ``NODE_MACROS`` to 14 in ``lpm_pkg.sv``. ``make n14_src`` writes the
  patched copy of ``rtl/`` and ``tb/`` to ``build/n14/src``, the bench with ECO
  1's bench patch and ``derivatives/n14/tb.patch``.
- Flow settings: ``derivatives/n14/config.mk``, which includes the released
  ``flow/config.mk`` and overrides ``NODE_MACROS``, ``MACRO_CHANNEL`` and
  ``CORE_ROWS``. Settings of the routing and finishing stages may go in
  ``derivatives/n14/route.mk``, which those stages read when it is present;
  the derivative has none. Its ECO stage runs ``derivatives/n14/eco_prepare.tcl``
  before the released ECO scripts and ``derivatives/n14/net_names.tcl`` after
  them (``runs/n14.rst``).
- Build folder: ``build/n14/flow``, through ``make n14_synth`` to ``make
  n14_final``.
- Sign-off: ``signoff/andrias_lpm_n14.toml`` (name ``andrias_lpm_n14``), which
  includes the locked ``signoff/andrias_lpm_n14.limits.toml`` and the feed points
  written for the derivative's die.

Every script, setting and source that release 1.3's and ECO 1's stages read
stays byte-identical, and the derivative's own settings and hooks live in
``derivatives/n14/``. A database hash cannot show that a shared script left the
release alone, because two clean rebuilds of release 1.3 have already given two
different final databases. CI therefore checks that the content stamps of the
released stages, which hash their inputs, are unchanged, and ``make signoff``
builds release 1.3, ECO 1 and the derivative and runs all three configurations.

Size at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was synthesized with the released synthesis script
(n14-synth-1).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - n14-synth-1
   * - Cells in the synthesized database
     - 35,153
     - 36,971
   * - Flip-flops
     - 7,784 (7,794 with ECO 1)
     - 8,082
   * - Cell area
     - 4,820.2 um\ :sup:`2`
     - 5,059.4 um\ :sup:`2`
   * - 2048x39 macros
     - 14
     - 16
   * - 128x64 macros
     - 7
     - 7
   * - Macro area
     - 49,384.0 um\ :sup:`2`
     - 56,157.9 um\ :sup:`2` (16 x 20.33 x 166.6 + 7 x 8.36 x 33.6)

The derivative adds 1,818 cells and 239 um\ :sup:`2`, close to the 1,750 cells and
300 um\ :sup:`2` estimated for the second free maps, encoders and bank muxes of L1
and L2. Of its 288 flip-flops beyond release 1.4, 256 are the free-node flags of
the second banks of L1 and L2, and 32 are the per-bank update request registers
and the bank selects of the L1 and L2 stages.

Outline
~~~~~~~

The outline follows the released rule: 52% starting utilization of synthesized
cells and macros, a ratio of 1.6 to 1.9, and a core that the macro row fills
from edge to edge with equal channels, as ``flow/outline.tcl`` computes it from
the derivative's settings.

- Core area: (5,059.4 + 56,157.9) / 0.52 = 117,726 um\ :sup:`2`.
- Width: 16 macros at a pitch of 20.358 um (377 sites) and eight channels of
  311 sites (16.794 um, ``MACRO_CHANNEL``), 16 x 20.358 + 8 x 16.794 = 460.08 um.
- Height: 947 rows of 0.27 um (``CORE_ROWS``), 255.69 um.
- Core 460.08 x 255.69 um, ratio 1.799, 117,638 um\ :sup:`2` and 52.0% at the
  floorplan. Die 464.40 x 260.01 um with the 2.16 um margin, 120,749
  um\ :sup:`2` against the ceiling of 124,000 um\ :sup:`2`.
- Rows of 16.794 - 2 x 1.08 = 14.634 um remain in each channel between the
  halos, above the 14 um that taps need. That rule holds down to channels of
  16.16 um, a ratio of about 1.76.
- The stripe above the row is 255.69 - 166.6 = 89.1 um high (74.2 um in release
  1.3).

The channels are narrower than release 1.3's 21.2 um, so we placed the same
synthesis at both ends of the range left open, ratios of 1.80 (n14-place-1) and
1.90 (n14-place-2, ``MACRO_CHANNEL`` 18.36 and ``CORE_ROWS`` 922), with the
released scripts through detailed placement. Each trial has the place report
and a listing of the placement density in each channel and in the stripe
(``derivatives/n14/channel_density.tcl``). Release 1.3's densities are the
same listing on its placed database, and its setup figure is from its
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - n14-place-1 (1.80)
     - n14-place-2 (1.90)
     - Release 1.3 (1.80)
   * - Channel width
     - 16.794 um
     - 18.36 um
     - 21.168 um
   * - Core
     - 460.08 x 255.69 um
     - 472.61 x 248.94 um
     - 433.19 x 240.84 um
   * - Placed cells
     - 44,015
     - 44,088
     - 41,748
   * - Cell area, utilization
     - 6,466.1 um\ :sup:`2`, 53.2%
     - 6,491.7 um\ :sup:`2`, 53.3%
     - 6,152.1 um\ :sup:`2`, 53.2%
   * - Setup at SS, ``clk`` group
     - -5.3 ps (``result_nexthop[19]``)
     - -8.1 ps (``result_nexthop[7]``)
     - -4.8 ps
   * - Global route estimate
     - 0 overflow, 6.07% of resources
     - 0 overflow, 6.20% of resources
     -
   * - Wire estimate
     - 494,291 um
     - 504,591 um
     -
   * - Channel density, root to L7
     - 5.2, 7.6, 6.8, 8.9, 7.8, 6.6, 6.8, 5.5%
     - 4.7, 6.8, 6.4, 7.4, 6.7, 6.0, 6.1, 5.0%
     - 3.9, 9.0, 6.5, 7.6, 5.1, 5.4, 4.2% (seven channels)
   * - Stripe density
     - 13.5%
     - 14.4%
     - 16.6%

The three worst ``clk`` paths of each trial start at the core reset register
(the result register and ``u_engine.request_level`` at 1.80), and none is a
trie step or a return-path data path.

We chose 1.80. The channels hold little logic at either ratio, at most 9%, so
the narrower channel costs nothing. At 1.90 the row is 12.5 um longer, which
lengthens the return path from L7 to the west result ports and the wires along
the stripe, the stripe is 6.8 um lower and denser, the wire estimate is 2%
longer and placed setup is 2.8 ps worse.

Floorplan at 14
~~~~~~~~~~~~~~~

Every level is now one channel group. Its two banks face each other across its
own channel, bank 0 on the west, so the row holds eight channels, one for each
level from the root to L7. Orientations follow the level's parity as released:
even levels keep the address and clock pins north and odd levels turn them south,
so each level's read data ends next to the next level's address pins, and L7's
read data ends at the top of the row by the stripe.

.. list-table::
   :header-rows: 1

   * - Channel
     - Level
     - Bank 0 (west)
     - Bank 1 (east)
   * - 0
     - root
     - MY
     - R0
   * - 1
     - L1
     - R180
     - MX
   * - 2
     - L2
     - MY
     - R0
   * - 3
     - L3
     - R180
     - MX
   * - 4
     - L4
     - MY
     - R0
   * - 5
     - L5
     - R180
     - MX
   * - 6
     - L6
     - MY
     - R0
   * - 7
     - L7
     - R180
     - MX

A channel group is 2 x 20.358 + 16.794 = 57.51 um wide, so the centre of
channel *k* lies (*k* + 0.5) x 57.51 um from the core's west edge and L7's at
431.3 um. Each count macro stands in the stripe over its own level's channel,
where in release 1.3 those of L1 and L2 stood side by side over their shared
channel. The key and result registers stay at the west end of the stripe and
the update engine, free maps, VRF bits and AHB port in its middle. The 65 key
and result pins at 1.008 um take 65.5 um of the west edge above the macro row,
within the 89.1 um stripe.

Power, clock and scan at 14
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid, the clock trees and the scan stitching are the released scripts, which
find the row and the channels by query. The trunk runs on M6 along the stripe
and on M7 down each of the eight channels.

The sign-off feed points follow the released rule on the derivative's own die:
a bump on every second M9 strap of each rail, every 50 um along it from y = 22
um, each bump feeding three points 6 um apart. ``derivatives/n14/feed_points.tcl``
writes them from the derivative's database into
``signoff/andrias_lpm_n14.power.toml``, and it gives release 1.3's list exactly
on release 1.3's database. On the derivative's die the rule adds a VDD column at
x = 440.16 um and a VSS column at x = 459.76 um, so the east end over L7 gets
bumps of both rails.

The trunk target applies to the derivative too, and the released scripts leave 7
trunk wires below M6 on release 1.4, so the derivative's pending list carries
that figure from the start. The derivative tries one new measure at its trunk
pass, different from the three attempts of releases 1.2 to 1.4.
``derivatives/n14/trunk_draw.tcl`` routes the trunk first and alone with the
released trunk pass, draws its remaining runs below M6 again on M6 and M7, and
holds its wires as special wires through the detailed route, so that the
router neither moves nor repairs them and routes the other nets around them.
The trunk nets are ordinary routed nets again after the route, for extraction
and the own check. On the derivative it took the trunk from 2 wires at the
trunk pass to 0 through the route (n14-2), but the flow's ECO stage could not
keep that trunk: with the hold its router crashed, and without it the router
found two trunk nets whose kept wires missed pins (``runs/n14.rst``). The
derivative's route stage is therefore the released one, and the measure is a
recorded trial.

Budgets at 14
~~~~~~~~~~~~~

These are the derivative's expected figures, from the released plan's numbers
and the layout above.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Item
     - Expected at 14
     - Derivation
   * - Trie steps of L1 and L2
     - within the 568 ps step budget, with a 2:1 bank mux and a step wire of
       57.5 um (59.1 um at 1.90) against 61.9 um
     - Every step now runs from one channel to the next, one group pitch. The
       L1 and L2 steps gain the bank mux and take the shape of release 1.3's
       two-bank steps, which met setup at sign-off, with 4.4 um less wire. L1's
       step, which ran across the channel that L1 and L2 shared, grows to a
       full pitch.
   * - Return path, L7 to the west result ports
     - three cycles as released, 29.1 um longer (40.9 um at 1.90)
     - L7's channel at 7.5 x 57.51 = 431.3 um from the west edge against 6.5 x
       61.88 = 402.2 um. Over edges 10 to 12 that is about 144 um a cycle
       against 134 um.
   * - Clock
     - insertion about 343 ps against 400 ps (release 1.3: 332.6 ps), skew near
       50 ps against 120 ps, port registers within 30 ps of the mean
     - The clock pin stays at the middle of the north edge. The farthest sink
       is 13.4 um (half the added width) plus 14.9 um (the added height), about
       28 um, farther from it. The top trunk level is unbounded in span, so no
       level is added, and we expect about 10 ps more insertion. The 288 added
       registers make about 18 more leaf clusters of 16.
   * - Static IR drop
     - within 2% per rail, near release 1.3's 1.25% (VSS) and 1.15% (VDD)
     - 16 x 4 + 7 x 1 = 71 mW over 120,749 um\ :sup:`2` against 63 mW over
       107,259 um\ :sup:`2`, the same 0.59 mW per 1,000 um\ :sup:`2`. VDD bumps
       at x = 8.16 + 43.2 *k* um and VSS at x = 27.76 + 43.2 *k* um (*k* = 0 to
       10), at y = 22, 72, 122, 172 and 222 um, which gives 55 bumps and 165
       points a rail (150 in release 1.3). L7's count macro (near x = 433 um) is about 7 um
       from the VDD column at 440.16 um, as release 1.3's L7 count macro was
       from its nearest.
   * - Scan
     - eight chains, six of 1,010 flops and two of 1,011, one fabric run
     - 8,082 = 8 x 1,010 + 2
   * - Full-path update
     - about 1,050 cycles with copies across banks, 1,890 with every copy in
       its own bank, against 2,200
     - 7 x 136 + 100 for the walk, and 7 x 256 + 100 (release 1.3: 2 x 256 +
       5 x 136 + 100, about 1,300)
   * - Lookups and latency
     - 962.5 million a second, 12 cycles
     - the pipeline and the update slot as released
   * - Counts and nodes in use
     - counts within 16 bits, 256 of the 512 counts of each count macro used,
       nodes in use 0 to 256 in the 9-bit counter
     - at most 16 x 256 = 4,096 entries point into one level, as released
   * - Cells
     - 44,015 placed before the tree (n14-place-1), near 49,500 in the final
       database
     - release 1.3's final 46,987 x 44,015 / 41,711 (n14-place-1 against
       place-12)
   * - Trunk wires below M6 beyond 1 um
     - release 1.4's 7 until the derivative's routed database is measured
     - own check, before and after the trunk measure
