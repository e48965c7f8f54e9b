Testbench
=========

The top-level testbench, ``tb_andrias_lpm``, drives the block through its ports
only and checks every result and every response against the interface note. It
is written from the specification and keeps its own golden model, so it does
not share code or tables with the reference model.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_andrias_lpm.sv``
     - Clocks, the design, the watchdog and the choice of test
   * - ``tb/tb_lpm_if.sv``
     - Interface that carries every port of the design
   * - ``tb/tb_lpm_scoreboard.sv``
     - Route lists for each VRF and a plain longest-prefix match over them
   * - ``tb/tb_lpm_bench.sv``
     - AHB-Lite master, key driver and result monitor, command layer
   * - ``tb/tb_lpm_tests.sv``
     - The runs

The AHB-Lite master runs a list of transfers back to back. It handles wait
states and the two-cycle ERROR response even though the port never inserts wait
states, and it can hold an address phase with ``hready`` low as another slave
would. A monitor checks the protocol in every ``hclk`` cycle.

The key driver offers a key in every cycle (or a set share of cycles) and offers
a key that was not taken again. The result monitor checks that every result
leaves exactly 12 cycles after its key was taken, in key order, and that
``key_ready`` is low in exactly one cycle of every eight. In every cycle, reset included,
it also checks that ``result_nexthop`` is 0 while ``result_hit`` is low.

The scoreboard applies each command in push order, which is the order in which
the engine runs them. Each command is a version of the table. A lookup may see
any version from the last command whose response has been read to the newest
command pushed before its result, because the interface allows a lookup to see
the route before or after each command in flight. A core reset empties the
tables, and commands lost to a reset are rolled back. When a command ends with
``NO_NODE`` or ``ECC``, its routes may be partly in place, and lookups in their
range accept either answer until the route is written again. DELETE commands
take their cover from the scoreboard, as control software takes it from its own
table. Group commands name every VRF that may share a node with the command's
VRF (the VRFs linked by SHARE or MERGE since they were last cleared).

Node counts, reference counts and bank choices are checked only in directed
scenarios where they follow from the plan by hand. The model traces in
``tests/cases/`` check them for random command streams.

Every check prints ``CHECK name ok`` or ``CHECK name FAIL`` with the values
seen and the simulated time. A run prints ``BENCH PASS`` as its last line only
when every check passed, no error was counted and the run did at least a set
number of checks and lookups, so a run that checks nothing fails. A watchdog
stops a run at about twice its normal length.

The bench code other than the top module is in classes. Verilator compiles a
module task into every place that calls it, which made the bench far larger
than the design, while a class method is compiled once.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=workload``
     - A key in every cycle while VRFs made by SHARE from a VRF with eight host
       routes get 16 private host routes that each copy a full path, then
       deletes, MERGE, CLEAR and SHARE, group updates and churn. Prints the
       figures below
   * - ``test=random``
     - Random INSERT, DELETE, SHARE, CLEAR, MERGE, SET_GROUP with shared INSERT
       and DELETE, and reads, with lookups in 90% of cycles. Refused command
       forms first. Ends with every VRF cleared and no node in use
   * - ``test=ecc``
     - Single-bit and double-bit errors written by WRITE_RAW at the root and at
       L1 to L7 of two paths (bank 0, and copies in bank 1), a reserved kind, a
       copy of a node with a corrected entry, and a root error in a VRF that is
       not valid. Checks lookups, READ_ENTRY, the ECC status with its level and
       the lookup counters
   * - ``test=core_reset``
     - ``rst_n`` alone for 16 ``hclk`` cycles with a response waiting, six
       updates queued and lookups in flight. Reads RSP0 in each cycle after the
       fall (DR3), then accesses in the first cycle after the reset ends, and
       checks that the table is empty and no command is replayed
   * - ``test=fabric_reset``
     - ``hresetn`` alone for 16 cycles while a full-path update runs and five
       wait. The running update completes and its response is dropped, the
       others are lost, lookups go on, and the first cycle after the reset takes
       a write and a read (DR2)
   * - ``test=ahb``
     - Back-to-back transfers, read after write, IDLE, BUSY, unselected and held
       transfers, every ERROR case, ERROR followed by a transfer, full queues,
       the interrupt, reads while the core is in reset, the first cycle after
       ``hresetn`` rises
   * - ``test=counts``
     - Copy of a node whose 16 children are neighbours, its release, SHARE twice,
       fold and reuse, all checked by READ_COUNT. A leaf lifted by a fold into
       L5 with a longer route added under it in a sharing VRF, and two hosts
       that part at L1 with one deleted in a sharing VRF: the copies that must
       stay are checked by counts and lookups. Last, the copy of a shared L1
       node with eight child pointers stopped by a two-bit error in the node's
       last entry: ``ECC`` at L1, the new node freed, the children's counts
       lowered again, then the same insert after a repair of the entry
   * - ``test=exhaust``
     - Host routes that leave no node behind (DR5), every L1 node allocated with
       its count read, ``NO_NODE`` and recovery, every node folded and reused
       with its count read again (DR1), bank 0 of L3 full with copies kept in
       bank 1 or moved to it (DR6), and after a core reset all 256 L4 nodes filled,
       one node of each group of 32 freed and taken again, and one more insert
       refused with ``NO_NODE``
   * - ``test=review``
     - DR1 on one node, DR4, DR7 and the five cases of the second review
   * - ``test=cases``
     - Replays the reference model's traces in ``tests/cases/`` (all but
       ``random_mix``, which ``+case=random_mix`` replays) and compares every
       response, result and status item

Figures
-------

The workload run prints three figures that the limits hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``latency_cycles``
     - Largest latency seen, from the edge that takes a key to the edge that
       registers its result
   * - ``lookup_mlps``
     - Keys taken over cycles with a key offered, times 1,100
   * - ``update_kups``
     - 1.1 million over the mean engine time of a full-path update

We measure the engine time of an update from the cycle in which the engine
could take it (its push, or the response of the command before it if that came
later) to the cycle in which its response is seen in ``RSP0``. Eight updates are
queued at a time and ``RSP0`` is polled back to back, so the figure includes a
few cycles of queue crossing on the first update of each batch only.

Running
-------

The runs are listed under ``bench`` in ``design.json`` and run by the sign-off
command. A single run is started with its plusargs, for example
``+test=random +seed=2 +steps=300``, and ``+period_ns`` sets the core clock
period. The ten runs take about 30 s together in Verilator, of which the case
replay takes half.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Figures and notes
   * - workload
     - 102 us
     - latency 12 cycles, 962.5 million lookups/s, 847 thousand full-path
       updates/s (1,298 cycles each)
   * - random
     - 103 us
     - about 100,000 lookups, raw reads with unlisted word 2 bits set
   * - ecc, core_reset, fabric_reset, ahb, counts
     - 36, 33, 17, 4, 26 us
     -
   * - exhaust, review
     - 207, 128 us
     -
   * - cases
     - 617 us
     - four traces, 1,219 commands and 4,533 lookups

Surviving mutants
-----------------

The sign-off command's mutant draw for release 1.3 (``signoff run
signoff/andrias_lpm.toml --only mutants``; the draw follows the RTL text)
leaves no survivor among its 30 mutants over all modules and two among its 20
control mutants. Neither changes an output under any input, so no test can
catch them. Each needs an invariant of a state machine to be proved, and the
command's proof stopped undecided within its time limit.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Run that should catch it, and why none can
   * - 92
     - ``rtl/lpm_free_map.sv`` line 107, the L1 free map
       (``u_level[1].u_free``): ``release_valid`` stuck at 0 in
       ``take_valid && !release_valid``, so a cycle that takes and releases
       an L1 node at once would count one more node in use
     - A run that reads the nodes in use (READ_STATUS items 1 to 7) after
       takes and releases at L1: ``counts``, ``exhaust``, ``random``,
       ``review``. The update engine never takes and releases nodes of one
       level in the same cycle: ``free_take_valid`` is set only in the states
       ``S_ALLOC_PICK`` and ``S_LINK_PICK``, ``free_release_valid`` only in
       ``S_COPY_WAIT`` and ``S_REL_FREE``, both fall in every other cycle,
       and the sequencer is one-hot and takes one arm per cycle
   * - 102
     - ``rtl/lpm_engine_copy.sv`` line 136, the copy unit
       (``u_engine.copy``): ``if (start)`` in state ``IDLE`` taken as true
       for ``child_mask``, so the mask is cleared in every idle cycle and not
       only when a job starts
     - A run in which a copy stops on an uncorrectable entry after it has
       raised its children's counts, which ``UNDO`` lowers again by
       ``child_mask``. No run reached ``UNDO`` (the branches at lines 175,
       224, 226, 231 and 235 of the copy unit were not covered).
       ``child_mask`` is read only in
       ``UNDO``, and every way into ``UNDO`` begins in ``IDLE`` with
       ``start`` high, which clears the mask in the design and in the mutant
       alike, and passes no other idle cycle

The counts run now ends with the copy error steps (see Runs), which answer the
behaviour around both survivors that no run checked: an L1 node taken and
released again by a stopped copy, checked by the nodes in use, and ``UNDO``
lowering eight children's counts, checked by READ_COUNT. The steps were seen
to fail on two faults planted in copies of the RTL: an ``UNDO`` that lowers no
count (eight counts of 2, ``counts copy_error_children_lowered_again``), and a
stopped copy whose node is not freed (L1 in use one too high,
``counts copy_error_new_node_freed``).

After these steps, ``signoff run signoff/andrias_lpm.toml --only
design,bench,coverage,mutants -j 4`` on commit 48a3916 with these steps passes
all four checks: 10 of 10 runs pass (12.0 s of simulation), line coverage is
97.7% (1,186 of 1,214 lines; 96.1% before) and branch coverage 96.1% (498 of
518; 94.6% before). The mutant figures stay at 30 of 30 over all modules
(three more proved equivalent) and 18 of 20 in control logic (one set aside
and redrawn), since mutants 92 and 102 survive every test.

ECO 1 bench
-----------

ECO 1 (the lookup-error interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2)
leaves ``tb/`` as released. Its bench is the patch ``eco/eco1/tb.patch``, which
``make eco1_src`` applies after ``eco/eco1/rtl.patch`` to a copy in
``build/eco1/src``, and ``eco/eco1/design.json`` lists the copy's files and two
more runs. In the released files the patch changes only what ECO 1 changes: the
``ID`` value (0x4C504D02), ``IRQ_ENABLE`` reading 7 after a write of all ones
(``ahb back_to_back``), and the ERROR list of the ahb run, where a write to an
unmapped word (0x038) takes the place of the write to ``IRQ_STATUS``, which now
gets OKAY. The top module builds the tests from the new file
``tb/tb_lpm_irq_tests.sv``, whose class extends the released tests and runs
every released run unchanged. The sign-off command allows twelve runs, so the
new checks are in two runs, ``test=irq`` and ``test=irq_reset``.

Errors come from two entries of VRF 5 given two flipped bits by ``WRITE_RAW``:
the root entry of nibble 14 (keys 0xE...) and the level-5 entry on the path of
one host route. Keys beside them hit and are checked by the scoreboard. Keys
are placed so that their results leave at chosen ``clk`` edges (the key
driver's latency of 14 edges from the hand-over), and the bench measures the
edge at which each result left, so a key that waits for ``key_ready`` is seen
where it lands.

A monitor runs through both runs. It takes from the ports the ``clk`` edge of
every result with ``result_error``, and at every ``hclk`` edge the clears (the
data phase of a write of 1 to bit 2 of ``IRQ_STATUS``), ``IRQ_ENABLE`` bit 2 as
written, and ``LOOKUP_ERROR`` as the edge leaves it, from ``irq`` one cycle
later while ``IRQ_ENABLE`` is 4, and from reads of ``IRQ_STATUS``. It checks:

- every error result is in the bit by the eighth ``hclk`` edge after it (E3):
  some edge from the first after the result to the eighth leaves the bit 1.
  Results that a reset may drop or clear are left out, in windows that the
  reset steps set;
- the bit rises only at an edge within the eight after an error result, falls
  only at a clear, and a clear leaves it 1 only where such a set may meet it
  (E1);
- a read of ``IRQ_STATUS`` right behind a clear returns the bit as the clear's
  edge leaves it, the same as ``irq`` shows. The specification gives no edge
  for other reads; the port returns the bit from before a set at the read's
  edge, which the monitor allows.

.. list-table::
   :header-rows: 1

   * - Run and checks
     - What they check
     - Row
   * - ``irq``: ``irq enable_bits``, ``error_sets_bit``,
       ``write_of_zero_and_bits_0_1_change_nothing``,
       ``write_of_ones_clears_only_bit_2``, ``read_right_behind_clear``
     - ``IRQ_ENABLE`` keeps bits 2 to 0; one error sets the bit; writes of 0, 1,
       2, 3 and 0xFFFFFFFB to ``IRQ_STATUS`` get OKAY and change nothing; a write
       of all ones clears bit 2 only, with a response waiting (bit 0); a read
       right behind a clear returns 0
     - E1
   * - ``irq``: ``irq enable_bit_2_raises_irq``, ``clear_lowers_irq``,
       ``enable_off_lowers_irq_keeps_bit``
     - ``irq`` follows ``IRQ_ENABLE`` bit 2 and the bit one cycle later
     - E1
   * - ``irq``: ``E1 sweep_covers_every_offset``, ``error_after_clear_sets_bit``,
       ``error_8_cycles_before_clear_is_cleared``,
       ``read_right_behind_clear_reads_0``, ``sweep_trials_placed``
     - A clear with a read right behind it, after an error 20 ``hclk`` cycles
       before that sets the bit, and one error result at each offset from 26
       core cycles before the clear's edge to 20 after; then pairs 1 to 5 cycles
       apart and bursts of six back-to-back errors ending from 6 cycles before
       to 20 after. After the last set may come: 1 where an error left after the
       edge, 0 where all left 8 or more ``hclk`` cycles before it (the order is
       free in between, and counted)
     - E1
   * - ``irq``: ``E3 set_within_8_hclk_edges``, ``E1 set_clear_edge_rules``,
       ``irq status_read_matches_irq``, ``set_after_run``
     - The monitor's checks over the whole run, whose last 16,000 core cycles
       have bursts of 1 to 8 keys (60% errors) at random spacing (0 to 250
       cycles) while the port clears, reads, and writes values that change
       nothing, at random. At least 600 error results must be held to the bound
     - E1, E3
   * - ``irq_reset``: ``E2 fabric_reset_offsets_reached``,
       ``fabric_reset_drops_to_c2_sets_from_c3``
     - ``hresetn`` low for 16 cycles, each time with the bit set and one error
       result at a chosen ``clk`` edge: the 8th edge before the first ``hclk``
       edge with ``hresetn`` low to the 2nd after it, the first after
       ``hresetn`` rises, and the 2nd before to the 6th after the 16th ``hclk``
       edge with ``hresetn`` high (H16). The bit must read 0 for errors up to
       the 2nd ``clk`` edge after H16 and 1 from the 3rd; and once with errors
       in every other cycle through the reset
     - E2
   * - ``irq_reset``: ``irq fabric_reset_clears_and_holds_bit``,
       ``fabric_reset_first_cycle_access``
     - ``irq`` low 2 cycles after ``hresetn`` falls; ``IRQ_STATUS`` read in the
       first or second cycle with ``hresetn`` high and in every cycle from the
       fifth to H16 reads 0; the write of ``IRQ_ENABLE`` in the first or second
       cycle and of 4 to ``IRQ_STATUS`` get OKAY and ``IRQ_ENABLE`` reads 4
     - E2
   * - ``irq_reset``: ``irq core_reset_clears_bit_until_new_error``,
       ``core_reset_clears_enable_and_bit``,
       ``E2 core_reset_first_error_after_sets_bit``, and the same with
       ``both_resets``
     - Error and hit lookups in turn with the bit set, then ``rst_n`` low for 16
       cycles (with ``hresetn`` low too, released 10 cycles before ``rst_n``, for
       both resets), with ``STATUS`` and ``IRQ_STATUS`` read in turn in every
       cycle: from the read after ``CORE_READY`` first reads 0, the bit reads 0
       through the reset and until the error paths are built again; the first
       error result after the reset then sets it
     - E2
   * - ``irq_reset``: ``irq core_reset_first_cycle_access``
     - In the first cycle after ``rst_n`` rises, ``IRQ_ENABLE`` written and read
       right behind, and 4 written to ``IRQ_STATUS``: OKAY, the written value,
       bit 2 reads 0
     - E2
   * - ``irq_reset``: the monitor's three checks
     - Over the reset steps and 3,000 more core cycles at random spacing
     - E1, E3

``irq`` prints ``FIGURE lookup_error_set_edges_max``, the largest number of
``hclk`` edges from an error result to the edge that set a cleared bit; the
bound is 8.

A core reset empties the table, so no lookup can end in an error until
commands have made a VRF valid again: the error "in the first cycle after the
reset" is the first error after it, and for the fabric reset it is the error
at each ``clk`` edge near its end. The E2 fault of an event taken from the
counter of ``READ_STATUS`` item 11 shows in the fabric reset steps: that event
leads the result by two core cycles, and the errors at the 3rd and 4th ``clk``
edges after H16 are then dropped. The counter's saturation cannot be reached
in the bench: the sign-off command's benches do not reach inside the design,
and 2\ :sup:`32` - 1 errors take 3.9 s of simulated time at one error per core
cycle. A run outside the bench, with a copy of the top module that sets the
counter to 0xFFFFFFF0 at 16 us of the ``irq`` run, saturates it during the
clear sweep and passes; with the event taken from the counter's enable it fails
five checks. E4 (scan) and E5 (route) are checks of the layout, not of the
bench.

In ECO 1's copy, ``IRQ_ENABLE``, like ``CMD0`` and ``CMD1``, is held in reset
until the fabric sees the core reset end, and a write in that time gets OKAY
and is lost; ECO 2 refuses such writes (see `ECO 2 bench`_). ECO 1's check of
the first cycle after ``rst_n`` rises therefore holds the port to OKAY and the
read right behind the write only.

Each check of the interrupt was seen to fail on a fault planted in a copy of
the patched RTL, all but the checks that the bench placed its keys and reached
every offset (``E1 sweep_covers_every_offset``, ``sweep_trials_placed``,
``E2 fabric_reset_offsets_reached``) and the first-cycle accesses:

.. list-table::
   :header-rows: 1

   * - Fault
     - Checks that fail
   * - Toggle changes with no spacing (``fire = pending``)
     - ``E1 error_after_clear_sets_bit``, ``E3 set_within_8_hclk_edges`` (both
       runs), ``E2 both_resets_first_error_after_sets_bit``
   * - Spacing of two core cycles instead of three
     - ``E1 error_after_clear_sets_bit``, ``E3 set_within_8_hclk_edges`` (both
       runs)
   * - The clear wins over the set at one edge
     - ``irq status_read_matches_irq`` (a read right behind the clear returns 1
       and ``irq`` shows 0)
   * - The read right behind a clear ignores a set at its edge
     - ``irq status_read_matches_irq``
   * - The bit not sticky
     - The register and ``irq`` checks of ``irq``,
       ``E1 error_after_clear_sets_bit``, ``E1 set_clear_edge_rules``,
       ``E2 fabric_reset_drops_to_c2_sets_from_c3``,
       ``E2 core_reset_first_error_after_sets_bit`` and its ``both_resets`` twin
   * - A write of 0 to bit 2 clears it
     - ``irq write_of_zero_and_bits_0_1_change_nothing``,
       ``read_right_behind_clear``, ``write_of_ones_clears_only_bit_2``,
       ``E1 set_clear_edge_rules``
   * - A clear that clears nothing
     - ``irq enable_bits``, ``read_right_behind_clear``, ``clear_lowers_irq``,
       ``E1 error_8_cycles_before_clear_is_cleared``,
       ``E1 set_clear_edge_rules``, ``irq status_read_matches_irq``
   * - ``IRQ_ENABLE`` bit 2 not into ``irq``
     - ``irq enable_bit_2_raises_irq``, ``clear_lowers_irq``,
       ``enable_off_lowers_irq_keeps_bit``, ``E3 set_within_8_hclk_edges``,
       ``E1 set_clear_edge_rules``, ``irq status_read_matches_irq``
   * - Core side not held by the fabric reset
     - ``E2 fabric_reset_drops_to_c2_sets_from_c3``
   * - Fabric side not reset by ``hresetn``
     - ``irq fabric_reset_clears_and_holds_bit``
   * - Fabric side not reset by the core reset
     - ``irq core_reset_clears_bit_until_new_error``,
       ``core_reset_clears_enable_and_bit``
   * - Event from the counter's enable (E2)
     - ``E2 fabric_reset_drops_to_c2_sets_from_c3``, ``E3 set_within_8_hclk_edges``

The rules of the bit are also in a register-level model,
``model/irq_model.py``, with its tests in ``model/test_irq_model.py``: the
registers one ``hclk`` edge at a time, the values the bit may hold after each
edge for given error results and clears, and the outcome of an error near a
fabric reset. It shows one consequence of the rules: an error result that
leaves after the last ``hclk`` edge before a clear's edge can only be set at
that edge or later, so the bit is 1 after the clear.

On commit 5c183d1 with the patches of ECO 1, ``make eco1_src`` then ``signoff
run signoff/andrias_lpm_eco1.toml --only design,bench -j 4`` passes both checks:
12 of 12 runs pass in 16.6 to 23.2 s of simulation over three such runs on a
shared machine (``irq`` 40 us simulated, ``irq_reset`` 71 us, about 1 s each),
and the figure ``bench_lookup_error_set_edges_max`` is 4. ``signoff run
signoff/andrias_lpm_eco1.toml --only coverage,mutants -j 4`` passes both:
lines 97.7% (1,204 of 1,232) and branches 96.2% (508 of 528), with no line or
branch of the interrupt left; 30 of 30 mutants over all modules (three more
proved equivalent) and 18 of 20 in control logic (one set aside and redrawn).
Two of the draw's mutants are in the interrupt (``!clear`` inverted in the bit,
and the decode of a write to ``IRQ_STATUS``), both caught by ``irq``; the two
survivors are mutants 92 and 102 of release 1.3 (see Surviving mutants).

ECO 2 bench
-----------

ECO 2 (the engine's count read and the writes refused in a core reset) is
tested by ``eco/eco2/tb.patch``, which ``make eco2_src`` applies after ECO 1's
patches and ``eco/eco2/rtl.patch``. The new file ``tb/tb_lpm_repair_tests.sv``
extends ECO 1's tests, and the top module builds it. The sign-off command
allows twelve runs, all taken, so the new checks are passes at the end of
four runs, named by ``+also``; each pass starts with a core reset:

.. list-table::
   :header-rows: 1

   * - Run
     - Pass and what it checks
   * - ``test=counts``, count macros from all ones
       (``+verilator+rand+reset+1``)
     - ``count_bit7``: VRF 62, 0x9ABCDEF0/24 (next hop 0x4242) takes one node
       at L1 to L5. The L1 entry that points to L2 node 0 is rewritten by
       ``WRITE_RAW`` with bit 7 set and its check bits. After the /28 insert
       (0x4444), nodes in use are 1 at L1 to L6, ``READ_COUNT`` of L2 node 0
       reads 1, the pointer still names node 0, and lookups of both routes and
       a miss are right. The same follows, after a core reset, with the root
       entry's pointer to L1
   * - ``test=review``, count macros from random contents
       (``+verilator+rand+reset+2``)
     - ``count_bit7``, as above
   * - ``test=core_reset``
     - ``reset_writes``: ``rst_n`` low for 60 ns with ``hresetn`` high. Once
       ``STATUS`` reads ``CORE_READY`` 0, writes to ``IRQ_ENABLE``, ``CMD0``,
       ``CMD1`` and ``CMD2`` get ERROR and reads behind each return 0. After
       ``rst_n`` rises and until ``CORE_READY`` reads 1, each write gets ERROR
       and changes nothing or is taken and kept, and at least one is refused.
       Once ``CORE_READY`` reads 1, each write gets OKAY and reads back right
       behind it, two cycles later and after eight idle cycles
   * - ``test=ahb``
     - ``reset_edges``: the start of a core reset, cycle by cycle (below)

The patch also changes ECO 1's ``irq core_reset_first_cycle_access``: a write
of ``IRQ_ENABLE`` in the first cycle after ``rst_n`` rises may get ERROR with the
register unchanged, or OKAY with the value kept.

Both passes fail on ECO 1's copy with the new bench (ECO 1's patches and
``eco/eco2/tb.patch`` without ``eco/eco2/rtl.patch``), from all-ones and from
random count contents: ``count_bit7 L2 updated_in_place`` (nodes in use 2 at
L2 to L5), ``count_bit7 L2 node_kept`` (L2 node 0 count 0), the same at L1,
``reset_writes refused_in_reset`` (3 of 3 writes taken), ``reset_writes
refused_or_kept_after_rise`` and ``irq core_reset_first_cycle_access``. On
ECO 2's copy, ``signoff run signoff/andrias_lpm_eco2.toml --only
lock,design,bench`` passes 16 of 16 bench items. From zero count contents the
unmended copy passes ``count_bit7``, which is why the runs name their start.
The ``ahb`` run's pass ``reset_edges`` takes the start of a core reset cycle
by cycle, in six streams of back-to-back transfers (writes of ``IRQ_ENABLE``,
reads of it and ``STATUS`` reads in every ``hclk`` cycle, in three rotations,
and two streams in which ``rst_n`` falls four cycles after a 16-cycle fabric
reset, while ``CORE_READY`` still reads 0). From the ``clk`` and ``hclk`` edges
the bench computes the window that the interface gives (Resets) and checks that
no write is refused before it, that the refusal starts inside it and lasts, that
a write taken just before it reads back and is then cleared, that
``CORE_READY`` reads 0 from the first refused cycle where it read 1 before, and
that a write is taken once ``CORE_READY`` reads 1 again. On ECO 1's copy it
fails 19 checks; each of six planted faults in the port (refusal whenever
``CORE_READY`` reads 0, no read bypass, ``IRQ_ENABLE`` not cleared, refusal or
``CORE_READY`` one cycle late, refusal held past the reset) fails the check
aimed at it. The streams are placed for the ``clk`` and ``hclk`` periods of the
specification; at other periods the checks hold but may not reach the first
cycle.

``signoff run signoff/andrias_lpm_eco2.toml --only
lock,design,bench,coverage,mutants -j 4`` on ECO 2's copy passes all five: 16 of
16 bench items, lines 97.8% (1,205 of 1,232) and branches 96.4% (509 of 528),
30 of 30 mutants over all modules (three more proved equivalent) and 18 of 20
in control logic (one set aside and redrawn). The survivors are mutants 92 and
102 of release 1.3 (see Surviving mutants); no mutant of the draw lies in the
lines that ECO 2 changes, which the passes above test.

The derivative takes both patches; ``count_bit7`` is not one of its passes,
since at 14 node macros bit 7 selects a bank at every level, and
``reset_writes`` and ``reset_edges`` are (``test=core_reset``, ``test=ahb``).

Checks on the netlist and layout
--------------------------------

The sign-off command judges function on the netlists, timing, layout and the
decks. The targets that it does not measure are held by short scripts of our
own. Each has a test that plants a fault and shows the script failing on it, and
a script that cannot read its input fails.

.. list-table::
   :header-rows: 1

   * - Script
     - Holds
     - Fault test
   * - ``scripts/check_floorplan.tcl``
     - outline ratio, starting utilization, macro row and orientations,
       channels of 14 um or more, pin edges, routing layers
     - a moved macro and a pin on the wrong edge
   * - ``scripts/check_scan.tcl``
     - eight chains within one flop, lockup latches where a chain changes
       clock, no chain ending on a synchronizer's first stage, clock-gate test
       enables on ``scan_en``, scan pins on the south edge
     - a removed lockup latch, unequal chains, a scan pin on the north edge, a
       test enable tied low
   * - ``scripts/check_clock.tcl``
     - SLVT at most 25% of cells, no clock-trunk wire below M6, utilization at
       most 70%, insertion delay at most 400 ps and register skew at most
       120 ps for each clock at SS; it also lists the clock pins over the
       grade's 50 ps at SS by sink class (registers, clock gates, memories,
       tree buffers); the grade record counts the same pins. Its walk of the
       trunk's wires is the one in ``flow/clock_report.tcl``, which the ECO
       stage's before-and-after counts and ``make trunk_wires`` (a listing
       by cause, not a check) use too
     - a third of the cells in SLVT, an unrouted trunk, delayed registers,
       added macros
   * - ``tests/scan_shift.sh``
     - a pattern shifted through every chain of the final netlist comes out
       unchanged and in order
     - chain 5 bypassing one flop
   * - ``tests/xcheck.sh``
     - four-state Icarus run of a netlist, no control output unknown from 16
       fabric cycles into reset on, and key-to-result latency at most 19
       cycles
     - the ``irq`` register without data, and a wrapper that delays the
       results by eight cycles

Exception within one clock
--------------------------

In ``func`` each clock has a false path to the SI pins of its own scan flops.
``scan_en`` is held at 0 there, and ``scripts/check_scan.tcl`` finds the SE pin
of every scan flop and clock gate on the ``scan_en`` tree (its fault test ties
one clock gate's SE low). With SE at 0 a scan flop takes D, so no SI path
captures. The shift mode times these paths.

When the trunk walk moved to ``flow/clock_report.tcl`` (commit ebcf465),
``tests/check_clock_faults.sh`` was run again on cts-12's database and still
named every fault, and ``make check_clock`` on eco-3 gave the same verdicts
and the same 16 trunk wires as before.

``scripts/cell_cuts.tcl`` (``make cell_cuts``) is a listing, not a check: it
walks the routed V1 cuts that land inside cells drawing V1 cuts of their own
and gives the gap to the nearest of them, with no verdict, since the kit's
spacing rules are judged by the sign-off's drc alone. It served to find the
cause of eco-6's two V1.S.2 markers and to read release 1.2's and release
1.3's databases for the same geometry (``runs/route_ninth.rst``); on eco-6 it
lists both marked cuts among its eleven clock-gate cuts within 23 nm.

CI runs the floorplan and scan checks on the placed database, and the
four-state and latency run on the synthesized netlist, each with its fault
test. ``make signoff`` runs all five on the final database and netlist, with
the extracted parasitics for the clock figures.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views`` from
the final database as it stands, and ``make check_views`` checks them.
``scripts/manifest.py`` lists every view with its size, its SHA-256, the
commit it was written from and the database it was written from in
``manifest.json``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``andrias_lpm.gds``, ``andrias_lpm.def``
     - The routed and filled block
   * - ``andrias_lpm.v``, ``andrias_lpm_physical.v``
     - The final netlist without and with the fill, tap and decap cells
   * - ``andrias_lpm.spef``
     - Parasitics from the platform's extraction rules. ASAP7 has one rule
       set, so this SPEF serves SS, TT and FF alike. Past its header it is
       identical to the SPEF that sign-off extracts for each corner
   * - ``andrias_lpm_func.sdc``, ``andrias_lpm_shift.sdc``
     - The project's SDC as sign-off reads it in each mode, written flat,
       with the derates of SS
   * - ``andrias_lpm.lef``
     - Outline, signal pins as placed, VDD and VSS straps on M9 as pins, and
       M1 to M8 obstructed but for a notch at each pin
   * - ``andrias_lpm_slow.lib``, ``andrias_lpm_fast.lib``
     - Functional-mode timing model at SS and at FF with the grade's derates

The timing models are written by ``write_timing_model`` from constraints
without drivers and without output loads, one corner to a session. Sign-off
puts a BUFx4 on ``clk``, which would add about 25 ps to every arc, and a top
has its own clock buffer there. ``write_timing_model`` sets the derates aside
while it times the block, so its arcs are those of the bare corner. The flow
therefore measures every arc again on clocked paths with the grade's derates
and without them, and moves each delay and constraint table by the
difference. At SS this moved the setup of ``key_addr[0]`` (rising data) from
-214 ps to -185 ps and its hold from 244 ps to 288 ps. Arcs of ``scan_in`` and
``scan_out`` are left out, because both are false paths in functional mode.

Note that each clock-to-output arc is the latest arrival at its corner. Hold
at the top read from the FF model is therefore optimistic by the spread
between early and late arrival, which ``check_liberty`` prints. On route-2 it
was 66 ps at FF (``key_ready``), so the top must time hold at the block's
outputs flat or keep that margin.

.. list-table::
   :header-rows: 1

   * - Script
     - Holds
     - Fault test
   * - ``scripts/check_lef.tcl``
     - The LEF read alone into an empty database: outline equal to the
       routed die, one pin for every port bit of the RTL top with its
       direction, each pin on its edge of the plan on a routing layer of that
       edge's direction up to M7, VDD and VSS on M9 only, M1 to M7 obstructed
       over 99% of the outline or more and no pin under an obstruction
     - ``key_ready`` moved to the north edge, ``scan_en`` as an output,
       ``VSS`` dropped, the M3 obstruction removed
   * - ``scripts/check_liberty.tcl``
     - Every setup, hold and clock-to-output arc of a port with a budget in
       functional mode lies within 10 ps of the same figure from our own
       OpenSTA run on the routed database at that corner, with the project's
       SDC, the grade's derates of that corner and the extracted SPEF read
       after the constraints. As in the model, the ports have no driving
       cell. Output arcs are read at the model's pin capacitance plus the
       SDC's 4 fF load
     - the setup of ``key_vrf[3]`` 40 ps too small, the clock-to-output arc
       of ``result_hit`` removed
   * - ``scripts/check_netlist_ports.py``
     - Both final netlists have the RTL top's ports with their directions
       and widths, as Yosys lists them
     - ``irq`` declared as an input, ``scan_en`` removed

On route-2 the largest differences were -3.8 ps at SS and -4.4 ps at FF, both
on output arcs, where the model's table is read between its points.
``tests/check_views_faults.sh`` makes the faulty views from good ones with
``tests/cases/views_faults.py`` and expects each fault to be reported.

Derivative n14
--------------

The derivative ``andrias_lpm_n14`` sets ``NODE_MACROS`` to 14, so every level
from L1 to L7 has two banks of 128 nodes (1,792 nodes). Its bench is ECO 1's
with the patch ``derivatives/n14/tb.patch``, which ``make n14_src`` applies
after ECO 1's patches and ``derivatives/n14/rtl.patch`` to the copy in
``build/n14/src``. ``derivatives/n14/design.json`` lists the copy's files and
the same twelve runs under their released names. The patch changes only
``tb/tb_lpm_tests.sv``, and the bench takes every bank count and capacity from
``lpm_pkg::level_banks`` at the package's ``NODE_MACROS`` (``banks_of`` and
``capacity_of``), so nothing in it names 14.

The expectations that assumed one bank on L1 and L2 now follow the level's
banks:

- counts: the copies of L1 node 0 and L2 node 0 go to the other bank, node 128
  of each (node 1 and node 16 where the level has one bank). The new check
  ``counts copy_targets`` reads the copied path with READ_ENTRY, and the
  counts are read at the copies.
- ecc: the copies of VRF 134's path must lie in the other bank at every
  two-bank level, L1 and L2 included.
- random and ecc: accesses to bank 1 are expected to be refused only where a
  level has one bank, so none are at 14, and the random reads use both banks
  of every level.
- cases: the traces are read from ``tests/cases/n14/``, which
  ``model/gen_cases.py --node-macros 14`` writes. There L1 is full after 256
  nodes (16 VRFs of 16 routes of length 8) and L2 after 256 (behind 16 L1
  nodes), and no access to bank 1 is refused.

The capacity cases are in the exhaust run, which now runs for 959 us of
simulated time. Its watchdog is 200 us plus 1 us per node of the block, which
gives 1,992 us at 14.

.. list-table::
   :header-rows: 1

   * - Part of the exhaust run
     - What it does at 14
   * - Every level full
     - After DR5, 256 host routes, one under each root entry of VRFs 64 to 79,
       take one node of every level each, so host *i* holds node *i* of L1 to
       L7 and the free maps of all seven levels fill, bank 0 first. The 256
       counts of L1 and the last node of every bank of L2 to L7 read 1
       (``DR1 every_node_written_to_one``, ``exhaust level_full``)
   * - ``NO_NODE`` at every level
     - An insert under a new root entry gets ``NO_NODE`` at L1, and inserts
       that part from host 0's path in the nibble above each of L2 to L7 get
       ``NO_NODE`` at that level. Nothing is lost, and one path freed is taken
       again
   * - DR6 on every level, L1 and L2 included
     - With bank 0 full and two paths of bank 1 freed, a private host route in
       a VRF sharing VRF 64 copies host 0's path from bank 0 into bank 1, and
       one in a VRF sharing VRF 72 copies host 128's path within bank 1. Every
       level is then full again
   * - Every node folded
     - Every host route is deleted, which folds all 1,792 nodes
       (``DR1 every_node_folded_and_free``). Then, as released, L1 is filled
       again with its 256 counts read, bank 0 of L3 is filled with copies kept
       in bank 1 or moved to it, and all 256 L4 nodes are filled with a node
       of every group of 32 freed and taken again
   * - DR4 on a full L4
     - VRFs 31 to 37 share VRF 30, whose routes hold all 256 L4 nodes, and form
       a group with it. Each of the eight changes two common routes with the
       shared flag. Every node stays in use and every member's lookups see the
       changes. The same change without the flag copies L1 to L3 and ends with
       ``NO_NODE`` at L4

The counts run must fail when copies go into their own bank. We planted that
fault in a copy of the patched RTL (``alloc_first_bank`` set to the source's
bank, then to 0, in ``S_ALLOC`` of ``lpm_update_engine.sv``). With either, the
counts run fails ``counts copy_targets`` (L1 node 1, L2 node 128) and
``counts copy_written_to_one``, and the ecc run finds the copy of VRF 134's
path at L1 in bank 0.

The reference model took the node count already. The case generator takes
``--node-macros`` (default 12, which writes ``tests/cases/`` byte for byte as
released), and the model's tests of commands, the engine, sharing and random
sequences run again at 14 as subclasses, with a DR6 test on L1 and L2 that
only the size of 14 runs.

``make n14_src`` then ``signoff run signoff/andrias_lpm_n14.toml --only
lock,design,bench,coverage,mutants -j 4`` passes all five checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result at 14
   * - bench
     - 12 of 12 runs pass in 31.0 s and 37.2 s of simulation in two such
       runs on a shared machine (exhaust 959 us simulated, 12.7 to 14.6 s;
       cases 720 us, 9.2 to 13.5 s). The workload gives latency 12 cycles, 962.5
       million lookups/s and 1,039.5 thousand full-path updates/s. The updates
       are faster than at 12 (847 thousand) because the copies on L1 and L2
       now go to the other bank, where one request reads a source entry and
       writes the copy's entry before it, against one request for each read
       and each write within a bank
   * - coverage
     - lines 98.0% (1,205 of 1,230), branches 96.6% (509 of 527)
   * - mutants
     - 30 of 30 over all modules (three more proved equivalent), 17 of 20 in
       control logic (two set aside and redrawn)

Mutants 92 and 101 are release 1.3's mutants 92 and 102 at the same places
(see Surviving mutants). Mutant 111 holds core reset at 0 in the write of
``stack_same_entry`` in ``lpm_update_engine.sv``, so the frame stack of a
command cut by a core reset may take one more push in the reset's first
cycle. Every command pushes a level's frame before it pops it, so that word
is written again before it is read, and no output changes. The behaviour
around it, a core reset during queued full-path updates and the updates
after it, is checked by the core_reset run.
