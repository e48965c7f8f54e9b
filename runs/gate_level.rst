Gate-level bench and RTL comparison
===================================

The first whole sign-off of route-1 found every bench run failing on the
synthesized and on the final netlist, and the RTL comparison failing 397 of
8,102 registers. Neither came from the RTL, and the RTL was frozen unchanged.

Bench drive timing
------------------

The bench assigned the AHB and key inputs with nonblocking assignments right
after a rising edge. In the netlists every register is clocked through an
assign of the port or through a clock gate, and Verilator 5.046 then ran those
registers after the bench's assignments of the same time step. Every register
read returned the value for the next address phase, usually the ID word. An
Icarus run of the same synthesized netlist with inputs changed at the falling
edge read every register correctly, and a Verilator run with the bench's drive
style read zeros, which located the fault in the event order.

The interface now passes each input to the design at the falling edge after
the bench assigns it. The design still takes it at the next rising edge, so
the RTL runs are cycle for cycle the same. ``rst_n`` stays direct, since it is
asynchronous and the tests assert it at any time.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - bench (RTL, 14 items)
     - pass
     - pass, same figures (12 cycles, 962.5 Mlookups/s, 847.4 kupdates/s)
   * - gatesim, route-1 synthesized and final netlists
     - every run stops at the first register read
     - 20 of 20 items pass
   * - coverage, mutants
     - pass
     - pass
   * - power (workload on the final netlist)
     - no activity
     - 157.9 mW

Synthesis names
---------------

The comparison matches registers by name. Four steps of synthesis broke that.

- The memory passes took each queue's storage array, removed its constant bits
  (the response word has six) and mapped the rest to flip-flops numbered without
  them. From the first constant bit up, every storage flip-flop carried the name
  of another bit, and the response head and read data that they feed failed too.
  The script now maps register arrays to flip-flops right after ``proc``.
- FSM recoding turned the engine's return registers into one-hot codes of new
  widths. The script now keeps the RTL's encodings.
- The command decoder reads a constant table indexed by its ``arg`` register.
  The table became a ROM, the register moved into the ROM's read port, and the
  flip-flop left there had no counterpart in the RTL. Registers now stay out of
  read ports (``-nordff``).
- The copy unit's count code has no reset, and its bit 1 is only ever written
  with 1, so ``opt_dff`` folded that flip-flop into a constant. A zero initial
  value during optimization keeps it, and is removed once flip-flops are mapped.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers not proved
   * - as in route-1
     - 397 of 8,102
   * - states kept, no read-port registers
     - 370 of 8,098
   * - arrays to flip-flops first, states kept (route-2)
     - 2 of 8,094 (``u_engine.bad`` and ``count_op_code[1]``), with bit 1 of
       the copy unit's count code and the table flip-flop unpaired
   * - all four changes
     - 0 of 8,095, 35,174 cells

The figures come from ``signoff run --only rtl`` on synthesized builds, with
the synthesized database standing for the final one. Route-2 was built with the
third row's synthesis, so the comparison on its final netlist still has the two
registers open. The gate-level bench passes on the third row's synthesized
netlist (20 of 20 items).
