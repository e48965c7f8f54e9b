Grade record of route-2
=======================

We ran the grade record on route-2, the routed database that stands at commit
e08e527, with its final SDC and extracted SPEF. The clock check's report of the
same database was newer than it, so the record quoted its trunk-layer line
without running the check again.

.. code-block:: text

   make grade_record NUM_CORES=2 BUILD=build/grade_record/route2 \
     CHECK_ODB=build/flow_b/results/asap7/andrias_lpm/base/6_final.odb \
     CHECK_SDC=build/flow_b/results/asap7/andrias_lpm/base/6_final.sdc \
     CHECK_SPEF=build/flow_b/results/asap7/andrias_lpm/base/6_final.spef \
     CHECK_REPORT=$PWD/build/flow_b/clock_check.rpt

The session took 2 min 52 s on two threads. The record, less its list of input
paths and the kit folder:

.. code-block:: text

   GRADE (scripts/grade.tcl, grade.mk)
     Figure                     Grade          Kit        Kit source
     max transition, data       90 ps          320.0 ps   least max_transition of the SS Liberty in lib/NLDM
     max transition, clock      50 ps          320.0 ps   the same
     max fanout                 24             none       least max_fanout of the SS Liberty
     clock trunk layers         M6 M7          M2 to M7   MIN_ROUTING_LAYER and MAX_ROUTING_LAYER of config.mk
     aging, late cells at SS    6%             none       derate file: none
     clock spread at FF         +-3%           none       derate file: none
     typical-only memories      fakeram7_2048x39 (fakeram7_2048x39.lib), fakeregfile_128x64 (fakeregfile_128x64.lib)
     slow cells 0.950 / 1.110, clock cells 0.950 / 1.110, nets 0.950 / 1.050, memories 0.900 / 1.160
     fast cells 0.950 / 1.050, clock cells 0.920 / 1.080, nets 0.950 / 1.050, memories 0.900 / 1.100

   DERATES IN THE SDC
     cell_clock_early 0.920, cell_clock_late 1.110, cell_data_early 0.950, cell_data_late 1.110,
     net_clock_early 0.950, net_clock_late 1.050, net_data_early 0.950, net_data_late 1.050

   SETUP AT SS (func, extracted)
     Derates                                       WNS (ps)    TNS (ps)  Worst endpoint
     SDC as read (envelope of both corners)           -62.9     -3411.5  u_level[2].u_count.counts.regfile/wdata_in[63]
     grade at SS, late cells 1.110                    -53.0     -2213.6  u_level[2].u_count.counts.regfile/wdata_in[63]
     without aging, late cells 1.050                   -1.5        -1.5  u_lookup.port_addr[1]$_DFF_P_/D
     cost of the 6% aging                              51.5      2212.1

   HOLD AT FF (func, extracted)
     Derates                                       WNS (ps)  Worst endpoint
     SDC as read (envelope of both corners)           -12.4  u_lookup.port_addr[5]$_DFF_P_/D
     grade at FF, clock cells 0.920 / 1.080            -6.0  u_lookup.port_addr[5]$_DFF_P_/D
     without spread, clock cells 0.950 / 1.050          6.5  u_lookup.port_addr[5]$_DFF_P_/D
     cost of the +-3% clock spread                     12.5

   TRANSITIONS AT SS (cell pins, extracted)
     data   worst  210.3 ps at u_lookup.node_level[2].stage.memory[0].present.ram.write_data[23]$_DFF_P_/D; 67 of 170658 pins over 90 ps
     clock  worst   74.2 ps at u_level[2].u_count.counts.regfile/rclk; 15 of 8025 pins over 50 ps
              72.8 ps at u_level[2].u_count.counts.regfile/wclk
              69.6 ps at u_level[7].u_count.counts.regfile/rclk

   PORT REGISTER CLOCK ARRIVAL (grade of each corner, ps)
     Corner Ports                          Clock Regs Early lo Early hi  Late lo  Late hi
     slow   key_valid key_vrf key_addr in  clk     41    360.6    402.7    430.6    482.9
     slow   key_ready result_* out         clk     24    343.6    401.4    407.0    481.6
     slow   ahb_* and hresetn in           hclk   456    140.1    176.3    169.1    217.6
     slow   ahb_* and irq out              hclk    35    140.7    164.5    170.0    198.4
     fast   key_valid key_vrf key_addr in  clk     41    205.3    237.0    244.8    284.1
     fast   key_ready result_* out         clk     24    195.8    235.9    232.0    282.8
     fast   ahb_* and hresetn in           hclk   456     79.2     97.7     95.2    119.5
     fast   ahb_* and irq out              hclk    35     79.9     93.9     96.2    112.9

   CLOCK TRUNK LAYERS (scripts/check_clock.tcl, clock_check.rpt)
     FAIL  trunk_layers           1051 trunk nets, 227 wires below M6 beyond 1 um ...

What the grade costs
--------------------

Aging is what keeps route-2 from closing setup. With the grade's factors at SS
the record reads the sign-off's -53.0 ps at the same count memory write-data
pin. Without the 6% aging the worst path is 1.5 ps short at one key port
register and every other endpoint is met, so the aging costs 51.5 ps of WNS
and 2.2 ns of TNS. The clock spread at FF costs 12.5 ps of hold at the key port
registers, which hold with 6.5 ps to spare without it.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the grade
     - Without aging or spread
     - Sign-off of route-2
   * - Setup WNS at SS
     - -53.0 ps
     - -1.5 ps
     - -53.0 ps
   * - Setup TNS at SS
     - -2,213.6 ps
     - -1.5 ps
     - -2,198 ps (114 endpoints)
   * - Hold WNS at FF
     - -6.0 ps
     - +6.5 ps
     - -10.4 ps
   * - Data pins over 90 ps at SS
     - 67
     -
     - 68
   * - Clock pins over 50 ps at SS
     - 15
     -
     - none reported

Differences from the sign-off
-----------------------------

The record reads the SDC that the flow wrote, whose port delays refer to one
register chosen in the flow's session with both corners (``key_addr[5]`` counts
from ``u_engine.old_entry[12]$_DFFE_PP_/CLK``). The sign-off reads the project's
SDC again at each corner, and at FF it refers the same port to
``u_level[2].u_free.flag_group[2].flags[12]$_DFF_P_/CLK``. The key port hold
therefore reads -6.0 ps here and -10.4 ps at sign-off. The row "SDC as read"
uses the envelope of both corners as the flow does, and gives the flow's own
final report again (-62.9 ps setup at SS, -12.4 ps hold at FF).

The sign-off counts 68 data pins over 90 ps because it includes the
``scan_out[1]`` port, while the record counts cell pins only. Of the 15 clock
pins over the grade's 50 ps, the five worst are clock pins of the count
memories (up to 74.2 ps), which BUFx16f macro clock buffers drive over the wire
to the memory. The sign-off's transition check does not list them, and its
clock slew check reads 33.3 ps at TT against its own 60 ps, so this miss of the
grade is not yet in ``signoff/pending``.

Not covered
-----------

The record times ``func`` only. Shift-mode timing and the TT corner are left to
the sign-off. Port pins are outside the transition count, and fanout is not
recounted because the sign-off's electrical check already holds it at 24.
