Andrias-LPM interface
=====================

Andrias-LPM looks up a 40-bit key (8-bit VRF and IPv4 destination) and returns a
20-bit next-hop index, 12 core cycles later, at up to seven keys in every eight
cycles. Software changes the table through commands written over a 32-bit
AHB-Lite port. This note gives what is seen at the ports and in the registers.
The table format and the update walk are in the plan.

Ports
-----

Every output comes straight from a register next to its pin. The key port's
inputs are sampled raw by registers next to their pins. The AHB inputs pass the
port's address decode before their first register, which fits in the 1,040 ps
that the 900 ps budget leaves of the ``hclk`` period and keeps the port free of
wait states.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Chip reset, active low, asynchronous. Resets both domains
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, active low, released synchronously to ``hclk``
   * - ``key_valid``
     - in
     - 1
     - clk
     - A key is offered in this cycle
   * - ``key_vrf``
     - in
     - 8
     - clk
     - VRF of the key
   * - ``key_addr``
     - in
     - 32
     - clk
     - IPv4 destination of the key
   * - ``key_ready``
     - out
     - 1
     - clk
     - The key offered in this cycle is accepted
   * - ``result_valid``
     - out
     - 1
     - clk
     - A result is on the result port
   * - ``result_hit``
     - out
     - 1
     - clk
     - A route matched
   * - ``result_error``
     - out
     - 1
     - clk
     - The lookup ended on an uncorrectable entry
   * - ``result_nexthop``
     - out
     - 20
     - clk
     - Next-hop index of the longest matching route (0 unless ``result_hit``)
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Level interrupt, from a register
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable. Must be low in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs (low until the chains are stitched in layout)

Key and result port
-------------------

A key is accepted at a rising edge of ``clk`` when ``key_valid`` and
``key_ready`` are both high in the cycle before it. ``key_ready`` is low in one
cycle of every eight, which gives the update engine its memory slot, and it is
low while the core is in reset. A key offered while ``key_ready`` is low is
not accepted, and the source must offer it again. ``key_ready`` does not depend
on ``key_valid``.

The result of a key accepted at edge *n* appears at edge *n* + 12: ``result_valid``
is high for exactly one cycle with ``result_hit``, ``result_error`` and
``result_nexthop``. Results leave in the order in which keys were accepted.
Nothing inside stalls, so the latency is always 12 cycles.

.. list-table::
   :header-rows: 1

   * - Outcome
     - ``result_hit``
     - ``result_error``
     - ``result_nexthop``
   * - Longest matching route found
     - 1
     - 0
     - its next hop
   * - No route matches, or the VRF is not valid
     - 0
     - 0
     - 0
   * - Uncorrectable entry (double-bit error or reserved kind) on the path
     - 0
     - 1
     - 0

A single-bit error in an entry on the path is corrected and does not change the
result. A lookup sees the table either before or after each single entry write
of the update engine, never a mix of two tables for one entry. Because the
engine rewrites a parent entry only after the node below it is complete, and
reuses a freed node only 16 cycles after the last parent entry pointing to it
was rewritten, a lookup that meets a command in flight returns the route that
held before the command or the one after it, for every command but
``WRITE_RAW``. Which of the two is not defined.

A core reset drops the lookups in flight: no ``result_valid`` appears for keys
accepted before the reset. ``key_ready`` rises about 38 cycles after ``rst_n``
rises, because the core holds its reset that long to let the fabric see it, and a key accepted then is looked up in the empty
table (every VRF invalid) and returns a miss.

AHB port
--------

The port is an AHB-Lite slave with zero wait states. Only single-word accesses
are legal: ``hsize`` must be 2 (32 bits) and ``haddr[1:0]`` must be 0. A
transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``htrans[1]`` (NONSEQ or
SEQ) are high. IDLE and BUSY transfers get a zero-wait OKAY response and do
nothing.

An access gets the two-cycle ERROR response (``hresp`` high with ``hreadyout``
low, then ``hresp`` high with ``hreadyout`` high) when:

- ``hsize`` is not 2, or ``haddr[1:0]`` is not 0,
- the address is not in the register map below,
- it writes a read-only register or reads a write-only one,
- it writes ``CMD2`` while the command queue is full or the core is in reset,
- it writes ``CMD0``, ``CMD1`` or ``IRQ_ENABLE`` while the fabric side sees a
  core reset (see `Resets`_).

An access that gets ERROR changes no register and pushes or pops nothing.
Back-to-back transfers are supported, and a transfer may start in the cycle after
an ERROR response ends.

While ``hresetn`` is low the port holds ``hreadyout`` high and ``hresp`` low, and
takes no transfer. In the first cycle with ``hresetn`` high the port takes a
transfer as usual. Register values after a reset are given in the map.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C504D02
     - Block identifier and version (version 2: ECO 1, with the lookup-error
       interrupt; release 1.3 read 0x4C504D01)
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - Queue levels and core state
   * - 0x010
     - ``CMD0``
     - RW
     - 0
     - Command word 0
   * - 0x014
     - ``CMD1``
     - RW
     - 0
     - Command word 1
   * - 0x018
     - ``CMD2``
     - WO
     -
     - Command word 2. A write pushes {``CMD2``, ``CMD1``, ``CMD0``} into the
       command queue
   * - 0x020
     - ``RSP0``
     - RO
     - 0
     - Word 0 of the oldest response. Bit 31 is 1 when a response is waiting
   * - 0x024
     - ``RSP1``
     - RO
     - 0
     - Word 1 of the oldest response
   * - 0x028
     - ``RSP_POP``
     - WO
     -
     - Any write removes the oldest response (nothing when none is waiting)
   * - 0x030
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Interrupt enables
   * - 0x034
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Interrupt causes, before the enables. Bits 0 and 1 are read-only; a
       write of 1 to bit 2 clears it

A read of ``CMD0``, ``CMD1`` or ``IRQ_ENABLE`` in the cycle right behind a write
to it returns the written value.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [3:0]
     - ``CMD_FREE``
     - Free entries in the command queue (0 to 8). 0 while the core is in reset
   * - [11:8]
     - ``RSP_COUNT``
     - Responses waiting (0 to 8). 0 while the core is in reset
   * - [16]
     - ``CORE_READY``
     - The core is out of reset and the queues are running

``IRQ_STATUS`` and ``IRQ_ENABLE`` fields (the same bit of ``IRQ_ENABLE`` enables
each cause):

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - ``IRQ_STATUS`` access
     - Description
   * - 0
     - ``RSP_WAITING``
     - RO
     - A response is waiting. Follows the response queue
   * - 1
     - ``CMD_SPACE``
     - RO
     - The command queue has a free entry. Follows the command queue
   * - 2
     - ``LOOKUP_ERROR``
     - W1C
     - A lookup has returned ``result_error`` since the bit was last cleared.
       Sticky; see `Lookup-error interrupt`_

``irq`` is the registered OR of the enabled causes, so it follows a change of
a cause or of an enable one ``hclk`` cycle later. Bits 31 to 3 of both registers
read 0 and ignore writes. A write to ``IRQ_STATUS`` gets OKAY; it changes only
bit 2, and only where the written bit 2 is 1. A write of 0 to bit 2, and any
value written to bits 0 and 1, changes nothing.

A read of ``IRQ_STATUS`` in the cycle right behind a write of 1 to bit 2 returns
bit 2 as the write leaves it: 0, unless an error sets it at the same edge (see
below).

``CMD_FREE`` and ``RSP_COUNT`` are conservative. A pop in the core shows in
``CMD_FREE`` two to four ``hclk`` cycles later, and a push by the core shows in
``RSP_COUNT`` as late. A write to ``CMD2`` when ``CMD_FREE`` read non-zero and no
other write to ``CMD2`` happened since is always taken.

The command queue and the response queue each hold eight entries. The engine
takes the next command only when the response queue has room for its response,
so a full response queue holds commands in the command queue. A write to
``CMD2`` with the command queue full gets ERROR and is not queued (the port never
inserts wait states, so a master that posts commands without reading responses
cannot hang the bus). Software keeps to ``CMD_FREE`` or checks the response.

Lookup-error interrupt
~~~~~~~~~~~~~~~~~~~~~~

``IRQ_STATUS.LOOKUP_ERROR`` (bit 2) tells software that a lookup has returned an
uncorrectable result, without polling ``READ_STATUS`` item 11 through the command
queue. Times below count from the ``clk`` edge at which a result leaves, that is
the edge after which ``result_valid`` and ``result_error`` are both high for one
cycle.

Set. Every lookup whose result leaves with ``result_error`` high sets
``LOOKUP_ERROR`` at an ``hclk`` edge no later than the eighth ``hclk`` edge after
the ``clk`` edge at which the result leaves. It never sets the bit earlier than
that ``clk`` edge, and nothing else sets it. Errors that come close together may
set the bit once for several of them, in any number of lookups, back to back or
not; since the bit is sticky, nothing is lost by that. The bit does not depend
on ``IRQ_ENABLE``, and it counts no errors: ``READ_STATUS`` item 11 counts them.

Clear. A write of 1 to bit 2 of ``IRQ_STATUS`` clears ``LOOKUP_ERROR`` at the
``hclk`` edge that ends the write's data phase. Where a set and that clear fall on
the same ``hclk`` edge, the set wins and the bit stays 1. Hence:

- every error whose result leaves at a ``clk`` edge after the edge that ends the
  clear's data phase sets the bit again, within the eight ``hclk`` cycles above;
- an error whose result leaves eight or more ``hclk`` cycles before that edge has
  set the bit before it, and the clear removes it;
- for an error whose result leaves less than eight ``hclk`` cycles before that
  edge, the order is free: the bit may be 0 or 1 after the clear. Software
  that must see every error reads item 11 after clearing the bit.

``irq`` is high one ``hclk`` cycle after ``LOOKUP_ERROR`` and ``IRQ_ENABLE`` bit 2
are both 1, and low one cycle after either is 0.

Crossing. Errors can come in every core cycle, faster than the fabric clock
samples. A core-side pending flag collects them, and a toggle changes state when
the flag is set and at least three core cycles have passed since its last
change. The toggle passes to ``hclk`` through a two-flop synchronizer, and the
fabric side sets the bit whenever the synchronized toggle differs from its value
one cycle before. The worst case from the result to the bit is three core
cycles for the toggle (2.73 ns), one core period for the wire (0.91 ns), an
``hclk`` period lost to a metastable first stage, two for the synchronizer and
one for the bit: about 11.6 ns, under six ``hclk`` cycles, against the eight
given above.

Resets. Each side of the crossing is in reset while its own domain's reset or
the other domain's reset (synchronized) is active, and leaves it only when both
are released, as the queue sides do. Either reset clears ``LOOKUP_ERROR`` and
``IRQ_ENABLE`` bit 2. Which errors near a reset set the bit:

- Core reset (``rst_n`` low). The bit reads 0 from the cycle after the first
  in which the fabric sees the core reset (see `Resets`_) until an error of a
  lookup accepted after the reset. Between ``rst_n`` falling and that first
  cycle, an error whose result left before the reset may still set the bit, which
  the reset then clears. No result leaves while the core is in reset (the lookups
  in flight are dropped), and every lookup accepted after the reset that returns
  ``result_error`` sets the bit, the first one included: the fabric side leaves
  its reset at most four ``hclk`` cycles after the core side, and the first
  result leaves at least 13 core cycles after it.
- Fabric reset (``hresetn`` low). Lookups go on. The bit is cleared at the first
  ``hclk`` edge at which ``hresetn`` is low, and held at 0 while ``hresetn`` is low
  and for 16 ``hclk`` cycles after it rises (the stretch of the fabric reset).
  Errors whose results leave from that first edge up to and including the
  second ``clk`` edge after the 16th ``hclk`` edge with ``hresetn`` high are
  dropped. Every error whose result leaves at the fourth ``clk`` edge after that
  ``hclk`` edge or later sets the bit; at the third, the synchronizer decides
  (in a simulation with no metastability, it is set). An error whose result left
  before ``hresetn`` fell either set the bit before the reset cleared it, or is
  dropped.
- Both resets together: the later release governs, with both rules above.

An AHB access in the first cycle after either reset ends is taken as usual. A
write of 1 to ``IRQ_STATUS`` bit 2 then clears nothing that is set (the bit is
already 0). After a fabric reset, a write to ``IRQ_ENABLE`` in the first cycle
with ``hresetn`` high takes effect. After a core reset, a write to
``IRQ_ENABLE`` gets ERROR and changes nothing until the fabric sees the core
reset end (see `Resets`_).

A read of ``IRQ_STATUS`` returns the bit as it stands at the start of the read's
address phase, so a set at the edge that ends the address phase shows in the
next read; only a read right behind a clear returns the bit as the clear leaves
it.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 adds one interrupt cause to the AHB port's registers, with its crossing
from the core; no port of the block is added or changed, and the lookup, its
latency and its rates are as released.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - ECO 1
   * - ``ID``
     - 0x4C504D01
     - 0x4C504D02
   * - ``IRQ_STATUS`` bit 2
     - reads 0
     - ``LOOKUP_ERROR``, sticky, cleared by a write of 1
   * - ``IRQ_ENABLE`` bit 2
     - reads 0, ignores writes
     - enables ``LOOKUP_ERROR`` into ``irq``
   * - A write to ``IRQ_STATUS``
     - ERROR response (read-only register)
     - OKAY; changes only bit 2, where the written bit 2 is 1

Commands
--------

Every command gets exactly one response, in command order. Word 0 of every
command:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:28]
     - ``OPCODE``
     - Command, see below
   * - [27]
     - ``SHARED``
     - INSERT and DELETE only: write through shared nodes, in every VRF of the
       group (see below)
   * - [26]
     - ``COVER``
     - DELETE only: the cover is a route (1) or empty (0)
   * - [23:16]
     - ``VRF``
     - VRF, or destination VRF
   * - [15:8]
     - ``ARG``
     - Source VRF (SHARE, MERGE), level (READ_ENTRY, WRITE_RAW, READ_COUNT),
       status item (READ_STATUS), mask word (SET_GROUP). For a level or a mask
       word, ``ARG[7:3]`` are ignored
   * - [7:0]
     - ``TAG``
     - Returned in the response

Bits [25:24] are reserved and must be 0.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Word 1
     - Word 2
   * - 1
     - ``INSERT``
     - prefix
     - [31:26] length, [19:0] next hop
   * - 2
     - ``DELETE``
     - prefix
     - [31:26] length, [25:20] cover length, [19:0] cover next hop
   * - 3
     - ``SHARE``
     - 0
     - 0
   * - 4
     - ``CLEAR``
     - 0
     - 0
   * - 5
     - ``READ_ENTRY``
     - 0
     - [27] bank, [26:16] word address
   * - 6
     - ``WRITE_RAW``
     - data[31:0]
     - [27] bank, [26:16] word address, [6:0] data[38:32]
   * - 7
     - ``READ_COUNT``
     - 0
     - [23:16] node
   * - 8
     - ``READ_STATUS``
     - 0
     - 0
   * - 9
     - ``MERGE``
     - prefix
     - [31:26] length
   * - 10
     - ``SET_GROUP``
     - mask bits
     - 0

Bits of a prefix below its length are ignored. Fields not listed are ignored.

``INSERT`` installs the route *prefix*/*length* with its next hop in the VRF.
A route of the same prefix and length is replaced.

``DELETE`` removes the route *prefix*/*length*. The addresses it covered then
match the cover: the route of *cover length* and *cover next hop* when ``COVER``
is 1, or no route when it is 0. Software supplies the cover from its own table
(the longest route in the VRF that contains the deleted one). With ``COVER`` set,
the cover length must be less than the length, or the command is refused.

``SHARE`` makes the destination VRF (``VRF``) look up exactly as the source VRF
(``ARG``) does, by sharing its nodes. The destination's earlier routes are gone.
A source whose valid bit is clear (never written since the core reset) makes the
destination empty and valid. SHARE of a VRF onto itself changes nothing but the
VRF's valid bit.

``CLEAR`` removes every route of the VRF. The VRF stays valid and empty.

``MERGE`` folds the destination VRF's nodes on the path of *prefix*/*length*
back into the source VRF's where they hold exactly the same entries: such a
destination node is released and its parent entry points to the source's node
instead. Entries are compared as stored, so at L1 and L2 two pointers that
differ only in bit 7 compare as different. Lookups are not changed by MERGE. It
restores sharing after a private route was added and deleted again.

``SET_GROUP`` writes 32 bits of the 256-bit group mask: word 1 into mask bits
[32 *w* + 31 : 32 *w*], where *w* is ``ARG[2:0]``. The mask is cleared by a core
reset.

``INSERT`` and ``DELETE`` with ``SHARED`` set are applied to the VRF in ``VRF``
and to every VRF whose group mask bit is set, one after the other in increasing
VRF order, before the response. In each, nodes that are shared are written in
place instead of being copied. Software uses it for a route that is common to a
group of VRFs that share nodes, and the group mask must name every VRF of that
group. A shared node is not folded away by a shared command while another
parent still points to it.

``READ_ENTRY`` and ``WRITE_RAW`` read and write one raw 39-bit word (entry bits
[31:0] and check bits [38:32]) of the macro selected by level (``ARG[2:0]``, 0 for
the root), bank and word address, without correction or checks. They are for
memory test and error injection. A level or bank that does not exist is refused.
``WRITE_RAW`` can break the table, and the engine trusts what it finds.

``READ_COUNT`` returns the reference count of a node of level ``ARG[2:0]`` (1 to
7), as stored. The count of a free node is not defined.

``READ_STATUS`` returns one status item, selected by ``ARG``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - 1 to 7
     - Nodes in use at that level
   * - 8
     - Lookups accepted (saturates at 2\ :sup:`32`-1)
   * - 9
     - Lookups that returned a miss (saturates)
   * - 10
     - Lookups that corrected at least one single-bit error (saturates)
   * - 11
     - Lookups that ended with ``result_error`` (saturates)
   * - 12
     - Valid VRFs

Other items return 0 with status ``BAD_COMMAND``. The lookup counters are cleared
by a core reset only.

The first command on a VRF whose valid bit is clear, other than ``READ_ENTRY``,
``WRITE_RAW``, ``READ_COUNT``, ``READ_STATUS`` and ``SET_GROUP``, writes its 16
root entries empty and sets the bit before it runs. A ``SHARE`` counts as a
command on its destination.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31]
     - ``VALID`` (1 in ``RSP0`` while a response is waiting)
   * - 0
     - [27:24]
     - ``OPCODE`` of the command
   * - 0
     - [23:20]
     - ``STATUS``
   * - 0
     - [18:16]
     - ``LEVEL``: the level at which a command failed, else 0
   * - 0
     - [14:8]
     - READ_ENTRY: data[38:32]
   * - 0
     - [7:0]
     - ``TAG`` of the command
   * - 1
     - [31:0]
     - READ_ENTRY: data[31:0]. READ_COUNT: the count in [15:0]. READ_STATUS:
       the item. Otherwise 0

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Done
   * - 1
     - ``NO_NODE``
     - A node was needed at ``LEVEL`` and none was free
   * - 2
     - ``ECC``
     - An entry read at ``LEVEL`` had a double-bit error or a reserved kind
   * - 3
     - ``BAD_COMMAND``
     - Unknown opcode, length over 32, cover length not below length, level,
       bank, node or item out of range, or reserved bits set. Nothing was done
   * - 4
     - ``ABSENT``
     - DELETE: no entry of that length lies where the route would be. MERGE:
       nothing was merged. The table is unchanged

A command that ends with ``NO_NODE`` or ``ECC`` stops before its next write.
Every lookup then returns a route that the writes done so far give, and no count
is lower than the number of entries that point to its node, so no node in use can
be freed. Part of the route may be installed. Software repeats the command after
freeing nodes, or deletes the route. A double-bit error met while a node is copied
releases the unfinished copy and lowers the counts that the copy had raised, so no
node is lost. Note that a double-bit error read in a release loses nodes until a
core reset: it leaves the node and the children of that entry and the later ones
allocated, and so at each level above it in the same release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A lookup and an update on one entry
     - The lookup sees the entry before or after the write. See the key and result port
   * - Two count changes to one word or one count in back-to-back cycles
     - Both take effect, in order
   * - Two commands on one VRF or one node
     - Commands run one at a time, in queue order
   * - A write to ``CMD2`` with the command queue full
     - ERROR response, nothing queued
   * - A write to ``CMD2`` while the core is in reset
     - ERROR response, nothing queued
   * - A read of ``RSP0`` or ``RSP1`` while the core is in reset
     - OKAY, reads 0
   * - A write to ``CMD0``, ``CMD1`` or ``IRQ_ENABLE`` whose address phase is
       before the first cycle in which the fabric sees a core reset
     - OKAY, also where its data phase falls in that first cycle. The reset
       clears the register at the end of that cycle: reads whose address phase
       is before then return the written value, later ones 0
   * - A write to ``RSP_POP`` with no response waiting
     - OKAY, no effect
   * - A write of 1 to ``IRQ_STATUS`` bit 2 and a set of ``LOOKUP_ERROR`` at one
       ``hclk`` edge
     - The set wins: the bit stays 1. See `Lookup-error interrupt`_
   * - A write of 1 to ``IRQ_STATUS`` bit 2 and an error result that leaves less
       than eight ``hclk`` cycles before the write's data phase ends
     - Order free: the bit may be 0 or 1 after the write. An error whose result
       leaves after that edge always sets it again
   * - A write to ``IRQ_STATUS``
     - OKAY; only bit 2 changes, and only where the written bit 2 is 1
   * - An AHB access while ``hresetn`` is low
     - Not taken, ``hreadyout`` high
   * - An AHB access in the first cycle after ``hresetn`` rises
     - Taken as usual
   * - An AHB access in the first cycle after either reset ends
     - Taken. ``CMD2`` writes get ERROR until ``STATUS.CORE_READY`` reads 1.
       After a fabric reset, a ``STATUS`` read whose address phase is in the
       26th ``hclk`` cycle with ``hresetn`` high, or later, returns
       ``CORE_READY`` 1, and every earlier read returns 0, for any legal reset
       width. After a core reset ``CORE_READY`` reads 1 about 60 ns after
       ``rst_n`` rises, and writes to ``CMD0``, ``CMD1`` and ``IRQ_ENABLE`` get
       ERROR and change nothing until the fabric sees the core reset end (see
       `Resets`_)

Resets
------

Each reset must be held low for at least 16 ``hclk`` cycles (32 ns). Both clocks
run during reset.

A core reset (``rst_n`` low) drops the lookups in flight, holds ``key_ready`` low,
clears the VRF-valid bits, the free maps, the group mask and the lookup counters,
stops the update engine wherever it is, and flushes both queues. The table is
then empty, whatever the memories hold. The fabric side of the AHB port keeps
running. While the core is in reset, ``STATUS.CORE_READY`` reads 0, writes to
``CMD2`` get ERROR and ``RSP0`` and ``RSP1`` read 0.

The fabric side sees the core reset from two to three ``hclk`` edges after the
core's synchronizer takes ``rst_n`` (two to three ``clk`` edges after it falls)
until about 38 core cycles and a synchronizer after ``rst_n`` rises. Where
``CORE_READY`` read 1 before the reset, the first cycle in which it reads 0 is
the first in which the fabric sees the reset. When ``hresetn`` stays high, the
last is the tenth ``hclk`` cycle before ``CORE_READY`` reads 1. While it sees the reset, ``CMD0``, ``CMD1``
and ``IRQ_ENABLE`` are held at 0, and a write to any of them gets ERROR and
changes nothing. The core reset also clears ``IRQ_STATUS.LOOKUP_ERROR``. Which
errors near it set that bit is given under `Lookup-error interrupt`_.

A fabric reset (``hresetn`` low) resets the AHB port registers, clears
``IRQ_STATUS.LOOKUP_ERROR`` (and drops the errors given under `Lookup-error
interrupt`_) and flushes both queues. The update engine completes the command it is running, so that the table
stays consistent, and its response is dropped. Commands still queued are lost.
Lookups go on.

Each side of each queue enters its flush as soon as its own domain's reset or
the other domain's reset (synchronized) is seen, and leaves it only when both
are released. A side in flush takes no push or pop and shows its queue empty and
full at once, and clears its pointers only after the other side is in flush too.
No command is therefore executed twice or from a stale entry, however the two
resets fall against the clocks.

Derivative n14
--------------

The derivative ``andrias_lpm_n14`` is release 1.5 built with 14 node macros in
place of 12. Every level from L1 to L7 then has two banks of 128 nodes, 256 nodes
a level and 1,792 in all, where release 1.5 has one bank on L1 and L2 and 1,536
nodes. The root is unchanged (4,096 entries in two banks). Everything else in this
note holds for the derivative as written: the ports, the register map and its
reset values, ``ID`` (0x4C504D02), the command and response formats, the 12-cycle
latency, seven keys in every eight cycles (962.5 million lookups a second) and one
update slot in eight on each bank.

The items whose range follows the node count:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (12 node macros)
     - Derivative (14 node macros)
   * - Banks of L1 and L2
     - 1
     - 2
   * - Banks of the root and of L3 to L7
     - 2
     - 2
   * - Nodes of L1 and L2
     - 128 each, nodes 0 to 127
     - 256 each, nodes 0 to 255
   * - Nodes of L3 to L7
     - 256 each
     - 256 each
   * - Nodes in all
     - 1,536
     - 1,792
   * - Bit 7 of a pointer entry to L1 or L2 (entry bit 7)
     - ignored: a pointer to node 128 + *n* is one to node *n*, for lookups
       and for the update engine's counts, copies and releases (MERGE compares
       entries as stored)
     - selects bank 1
   * - ``READ_STATUS`` items 1 and 2 (nodes in use at L1 and L2)
     - 0 to 128
     - 0 to 256
   * - ``READ_STATUS`` items 3 to 7
     - 0 to 256
     - 0 to 256
   * - ``READ_ENTRY`` and ``WRITE_RAW`` with bank 1 at level 1 or 2
     - ``BAD_COMMAND``
     - taken
   * - ``READ_ENTRY`` and ``WRITE_RAW`` with bank 1 at the root or L3 to L7
     - taken
     - taken
   * - ``READ_COUNT`` of node 128 to 255 at level 1 or 2
     - ``BAD_COMMAND``
     - taken
   * - ``NO_NODE`` with ``LEVEL`` 1 or 2
     - when the level's 128 nodes are in use
     - when the level's 256 nodes are in use
   * - New node for leaf pushing at L1 or L2
     - bank 0, the only bank
     - bank 0 while it has a free node, else bank 1
   * - Copy of a shared node at L1 or L2
     - the same bank
     - the other bank while it has a free node, else the same bank

The rule for a bank that does not exist is the same in both. At 14 every level
has bank 1, so ``READ_ENTRY`` and ``WRITE_RAW`` are never refused for their
level or bank, and ``READ_COUNT`` is refused for its level or node only at the
root (level 0). The word address of a table word stays ``{node[6:0], entry}`` in 11 bits,
with the bank in command word 2 bit 27. The nodes-in-use value of items 1 to 7
stays in bits [8:0] of response word 1, and node indices stay 8 bits wide in
pointer entries and in ``READ_COUNT``. Counts stay 16 bits, since at most
16 x 256 entries point into one level, as before. A core reset frees all 1,792
nodes.

No register or status item reports the capacity. ``ID`` reads 0x4C504D02 on
both parts, so software takes the node count from the part's identification, and
the integration notes give it per level.
