# Andrias-LPM

Andrias-LPM is the longest-prefix-match engine of an edge-router chip. It maps a
40-bit key (8-bit VRF and IPv4 destination) to a 20-bit next-hop index through a
leaf-pushed stride-4 trie held in 14 SRAM macros with SEC-DED protection, folds
identical subtrees into shared, reference-counted nodes, and takes route updates
through a command queue behind a 32-bit AHB-Lite port. A lookup takes 12 cycles
and seven keys are accepted in every eight cycles of the 1.1 GHz core clock. The
block is one flat level, `andrias_lpm`, on the ASAP7 kit at SS 0.63 V 100 C and
the long-life grade.

![Routed design](runs/route.png)

The macro row runs along the south edge in level order (root, L1 and L2, L3 to
L7), with each level's logic in the channel between its two macros and the seven
count macros in the stripe above. The picture is the routed design of release 1.4 (release 1.3 with
ECO 1, eco1-3), with the supply nets hidden;
`runs/route_clocks.png` shows the two clock trees of release 1.3, which ECO 1
keeps, and `runs/eco1_fabric.png` and `runs/eco1_core.png` the ECO's new cells
with their routes.

ECO 1 adds the lookup-error interrupt
(`IRQ_STATUS.LOOKUP_ERROR`, `doc/interface.rst`), made as an ECO on release
1.3's final database: the released `rtl/`, `tb/` and flow scripts are
unchanged, so that `make` still builds release 1.3, and the change is a patch
and scripts in `eco/eco1/` with its own sign-off configuration,
`signoff/andrias_lpm_eco1.toml`, under the same locked limits.

## Derivative n14 (1,792 nodes)

`andrias_lpm_n14` is release 1.4's engine with `NODE_MACROS` 14, for a router
line with larger tables: every level from L1 to L7 has two banks of 128 nodes
(1,792 nodes, against 1,536), with 16 table macros and the same ports,
registers, clocks, grade and budgets. It is a layout of its own from
synthesis, built into `build/n14/flow` by a patch, settings and scripts in
`derivatives/n14/` that leave every input of release 1.3 and ECO 1 as it was
(CI checks the released stages' content stamps), and signed off as its own
level with `signoff/andrias_lpm_n14.toml`. The die is 464.40 x 260.01 um
(120,749 um2 against the ceiling of 124,000), at a ratio of 1.80 chosen from
two trial placements.

![Routed derivative](runs/n14_route.png)
![Placement density of the derivative](runs/n14_place_density.png)

The first picture is the derivative's routed design (n14-4, supply nets
hidden), the second the placement density of its trial placement n14-place-1
(dark blue empty, red full, macros grey). Its runs are in `runs/n14.rst`. The
bench at 14 passes with coverage and mutants over the released bars. On the
final pass n14-4, sign-off passes every check but one: setup +11.5 ps at SS,
hold +8.8 ps at FF in both modes, DRC 0, LVS, IR 1.20%, clocks (port skew
13.1 ps), equivalence, RTL and gate-level runs; five input pins of one
`scan_en` branch net are at 91.3 to 94.7 ps against the 90 ps slew limit
(open in `signoff/pending`, with its cause). Own checks pass but trunk layers,
at 2 wires with the derivative's trunk measure (release 1.4: 7). The
derivative is therefore not signed off, release 1.5 is not made, and release
1.4 stays the released block.

## Targets and measured results

Each target of the requirements against release 1.4's figure (ECO 1, eco1-3),
from the release run (`runs/eco1.rst`, "Release 1.4 run"): a clean checkout,
an empty build folder and `make -j2 signoff NUM_CORES=8 RECORD=1`, which built
release 1.3, then ECO 1 on it, and ran both sign-off configurations and the
project's own checks on both databases. Stage history stays in `runs/`.

| Target | Limit | Release 1.4 (eco1-3) | Run |
|---|---|---|---|
| Setup at SS, aged, OCV | 0 | +11.8 ps | ECO sign-off, slack |
| Hold at SS and FF, aged, OCV | 0 | func: +51.8 ps at SS, +12.1 ps at FF; shift: +9.1 ps at FF | ECO sign-off, slack |
| Key to result | 19 cycles | 12 cycles | ECO sign-off, bench (`test=workload`) |
| Lookup rate | 960 million/s | 962.5 million/s | ECO sign-off, bench (`test=workload`) |
| Full-path update rate | 500 thousand/s | 847.4 thousand/s | ECO sign-off, bench (`test=workload`) |
| Transitions and fanout | 90 ps data, 50 ps clock, fanout 24 | no pin over: worst data 86.9 ps, worst clock 38.0 ps, fanout 24; every port buffered | ECO sign-off, electrical; `make grade_record` |
| SLVT share | 25% of cells | 5.8% of cells | own check `check_clock` on ECO 1 |
| Static IR drop, 4 mW per 2048x39 and 1 mW per 128x64 macro | 2% per rail | 1.25% (8.8 mV) | ECO sign-off, ir |
| Clock trunks on M6 and M7 only | no wire below M6, own check | 7 trunk wires below M6 beyond 1 um, as release 1.3; open | own check `check_clock` on ECO 1; open |
| Port budgets (key and result 590 ps, AHB 900 ps) and port skew | skew 45.45 ps | port skew 20.0 ps, every corner | ECO sign-off, clocks |
| Outline ratio and starting utilization | 1.6 to 1.9, 52% | 1.80 (433.2 x 240.8 um core), 52% at the floorplan | release 1.3's floorplan, kept by ECO 1 (frozen outline) |
| Eight balanced scan chains | within one flop | 974 to 975 flops, one fabric run, every chain shifts | own checks `check_scan`, `scan_shift` on ECO 1 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 97.7% lines, 96.2% branches; 30 of 30 and 18 of 20 | ECO sign-off, bench, coverage, mutants |
| Equivalence, RTL, gate-level runs | pass | equiv, rtl and gatesim (24 of 24) pass | ECO sign-off |
| DRC (220 of 1,100 windows), LVS, routing | none beyond a stock block's | DRC 0, LVS and routing pass, 0 router violations | ECO sign-off |
| ECO 1 frozen table and targets | cells_moved 0, cells_added at most 2,010, cells_removed at most 2,681 | frozen table passes; cells_moved 0, cells_added 647, cells_removed 209, cells_resized 0, nets_rerouted 25,923 (recorded) | ECO sign-off, frozen and goals |
| ECO 1 set bound | 8 `hclk` cycles | 4 `hclk` edges at most over the bench's error results | ECO sign-off, bench (`test=irq`) |
| Power, func mode at TT | none set | 164.0 mW | ECO sign-off, power |

Verdicts of the run: release 1.3's configuration SIGNOFF PASS (27 checks;
final database as recorded for release 1.3; setup +13.7 ps, hold at FF
+11.9 ps func and +9.7 ps shift) and ECO 1's configuration SIGNOFF PASS (28
checks, after three pending rows of the earlier pass's misses were removed,
which the tool failed for having nothing under them). Release 1.4 is the
released block (`doc/release.rst`); the trunk-layer target stays open in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 7685279, the last commit that changed `rtl/`.
`NODE_MACROS` is 12 (14 SRAM macros of 2048x39 and seven of 128x64). The
synthesized netlist has 35,174 cells (7,784 flip-flops and 212 clock gates), and
at 52% starting utilization and an aspect ratio of 1.80 the core is 433.19 x
240.84 um and the die 437.51 x 245.16 um (107,259 um2). Later RTL changes need
a reason from a report, a review or a failing test. `doc/plan.rst` (Sizing)
gives the derivation of the size.

The first whole pass called for no RTL change. Its gate-level failures came from
the testbench: it drove inputs right after the rising edge, and Verilator ran the
netlist's registers, which are clocked through assigns and clock gates, after
those assignments. The inputs now reach the design at the falling edge, and
every bench run passes on the synthesized and final netlists of route-1 and
route-2. The RTL comparison's failures came from synthesis, which renumbered
the queue storage bits without their constant ones and recoded the engine's
return registers, among other steps. The synthesis script now maps register
arrays to flip-flops first, keeps state encodings and keeps registers out of
ROM read ports, and a synthesized build then proves every register against the
RTL (`runs/gate_level.rst`).

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the reference model (`model/`), the RTL,
frozen at 12 node macros and locked as of release 1.3, the testbench with its
ten runs, coverage and mutants, the constraints by mode with the long-life
grade, the flow from RTL to GDS with scan flops, stitched chains, clock gates
and hold repair in both modes, the ECO stage on the routed database
(`doc/plan.rst`, Repair after routing), ECO 1 (`eco/eco1/`, plan "ECO 1") with
its bench patch of two more runs, and the project's own checks with their fault
tests (`doc/verification.rst`).

CI (`make ci`) runs four parts side by side, each with its own log in
`build/ci`:

| Part | What it runs |
|---|---|
| `ci_function` | the model's self-test, the grade test, the content stamps of release 1.3's and ECO 1's stages with their fault test, and sign-off of the lock, design, bench, coverage and mutants of release 1.3 |
| `ci_eco1` | the lock, design and bench of ECO 1's configuration on its patched copy |
| `ci_flow` | release 1.3's flow through detailed placement, the early sign-off on the placed database, the floorplan and scan checks, and the four-state and latency runs of the synthesized netlist, with every fault test |
| `ci_n14` | the derivative's synthesis, then side by side its bench (lock, design, bench) and its flow through detailed placement with the early sign-off and the floorplan and scan checks |

ECO 1's and the derivative's coverage, mutants, gate-level runs and every
layout check run in `make signoff`, not in CI.

Open: the own trunk-layer check, with 7 trunk wires below M6 on release 1.4
and on release 1.3, and 2 on the derivative, kept with figures and causes in
`signoff/pending`; the derivative's slew on one `scan_en` branch net; the
release run of all three configurations from a clean checkout.
Release 1.4 (eco1-3, commit 833ac0c) is the released block, with its hand-off
views (`doc/release.rst`).

Known limits of what was checked: sign-off's drc reads 220 of the die's 1,100
windows of 10 um; release 1.3 passed on four draws (at most 880 windows, the
draws may overlap), release 1.4 on one. The saturation of `READ_STATUS` item
11's counter (design review E2) is out of the bench's reach; a run outside the
bench with the counter set near saturation passed, and is not in the
repository.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
this project configures in `signoff/` and never wraps or copies),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3. The ASAP7 platform of the flow scripts is
the only kit used.

## Running

    make ci          # the landing checks, as .ci/run calls them
    make place       # RTL through detailed placement into build/flow
    make cts route final views
    make -j3 signoff # release 1.3, ECO 1 and the derivative, each configuration and the own checks on each
    make eco1_src    # the patched copy of rtl/ and tb/ in build/eco1/src
    make eco1        # ECO 1 on release 1.3's final database, into build/eco1/flow
    make eco1_except # the ECO's frozen exceptions from its cell lists
    make views BUILD=build/eco1/flow   # release 1.4's hand-off views
    make n14_src     # the derivative's patched copy of rtl/ and tb/ in build/n14/src
    make n14_final   # the derivative from synthesis to GDS, into build/n14/flow
    make signoff_n14 # the derivative's configuration and own checks
    make views BUILD=build/n14/flow VIEWS=build/n14/views DESIGN_CONFIG=$PWD/derivatives/n14/config.mk

`build/` holds every output and is never committed. The test command is
`make ci`.
