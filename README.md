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
count macros in the stripe above. The picture is the routed design of release 1.5 (release 1.3
with ECO 1 and ECO 2, eco2-1), with the supply nets hidden;
`runs/route_clocks.png` shows the two clock trees of release 1.3, which both
ECOs keep, and `runs/eco1_fabric.png` and `runs/eco1_core.png` ECO 1's new
cells with their routes.

Two ECOs follow release 1.3, each on the final database before it, so that
the released `rtl/`, `tb/` and flow scripts stay unchanged and `make` still
builds release 1.3. ECO 1 (release 1.4) adds the lookup-error interrupt
(`IRQ_STATUS.LOOKUP_ERROR`, `doc/interface.rst`). ECO 2 (release 1.5) makes
the update engine read the count of node *n* for an L1 or L2 pointer with bit
7 set, and makes the AHB port refuse writes to `CMD0`, `CMD1` and
`IRQ_ENABLE` while the fabric sees a core reset. Each ECO is a patch in
`eco/eco1/` or `eco/eco2/`, run by the shared scripts in `eco/`, with its own
sign-off configuration (`signoff/andrias_lpm_eco1.toml`,
`signoff/andrias_lpm_eco2.toml`) under the same locked limits.

## Derivative n14 (1,792 nodes)

`andrias_lpm_n14` is the released engine with `NODE_MACROS` 14, for a router
line with larger tables: every level from L1 to L7 has two banks of 128 nodes
(1,792 nodes, against 1,536), with 16 table macros and the same ports,
registers, clocks, grade and budgets. It is a layout of its own from
synthesis, built into `build/n14/flow` by a patch, settings and scripts in
`derivatives/n14/` that leave every input of release 1.3 and the ECOs as it was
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
derivative is therefore not signed off. Its sources now take ECO 2's patches
and its bench passes with them at 14, but it has not been laid out again
since n14-4, which predates ECO 2.

## Targets and measured results

Each target of the requirements against release 1.5's figure (ECO 2, eco2-1),
from the release run (`runs/eco2.rst`, "Release 1.5 run"): a clean checkout,
an empty build folder, and the sign-off targets of release 1.3, ECO 1 and
ECO 2 with `NUM_CORES=8 RECORD=1`, which built release 1.3, then ECO 1 on it
and ECO 2 on ECO 1, and ran the three sign-off configurations and the
project's own checks on the three databases. Stage history stays in `runs/`.

| Target | Limit | Release 1.5 (eco2-1) | Run |
|---|---|---|---|
| Setup at SS, aged, OCV | 0 | +12.9 ps | ECO 2 sign-off, slack |
| Hold at SS and FF, aged, OCV | 0 | func: +51.8 ps at SS, +11.6 ps at FF; shift: +9.2 ps at FF | ECO 2 sign-off, slack |
| Key to result | 19 cycles | 12 cycles | ECO 2 sign-off, bench (`test=workload`) |
| Lookup rate | 960 million/s | 962.5 million/s | ECO 2 sign-off, bench (`test=workload`) |
| Full-path update rate | 500 thousand/s | 847.4 thousand/s | ECO 2 sign-off, bench (`test=workload`) |
| Transitions and fanout | 90 ps data, 50 ps clock, fanout 24 | no pin over: worst data 86.9 ps, worst clock 38.0 ps, fanout 24; every port buffered | ECO 2 sign-off, electrical; `make grade_record` |
| SLVT share | 25% of cells | 5.8% of cells | own check `check_clock` on ECO 2 |
| Static IR drop, 4 mW per 2048x39 and 1 mW per 128x64 macro | 2% per rail | 1.25% (8.8 mV) | ECO 2 sign-off, ir |
| Clock trunks on M6 and M7 only | no wire below M6, own check | 6 trunk wires below M6 beyond 1 um (release 1.4: 7); open | own check `check_clock` on ECO 2; open |
| Port budgets (key and result 590 ps, AHB 900 ps) and port skew | skew 45.45 ps | port skew 20.2 ps, every corner | ECO 2 sign-off, clocks |
| Outline ratio and starting utilization | 1.6 to 1.9, 52% | 1.80 (433.2 x 240.8 um core), 52% at the floorplan | release 1.3's floorplan, kept by both ECOs (frozen outline) |
| Eight balanced scan chains | within one flop | 974 to 975 flops, one fabric run, every chain shifts | own checks `check_scan`, `scan_shift` on ECO 2 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs (16 items); 97.8% lines, 96.4% branches; 30 of 30 and 18 of 20 | ECO 2 sign-off, bench, coverage, mutants |
| Equivalence, RTL, gate-level runs | pass | equiv, rtl and gatesim (24 of 24) pass | ECO 2 sign-off |
| DRC (220 of 1,100 windows), LVS, routing | none beyond a stock block's | DRC 0, LVS and routing pass, 0 router violations | ECO 2 sign-off |
| ECO 2 frozen table and targets | cells_moved 0, cells_added at most 1,104, cells_removed at most 1,080 | frozen table passes; cells_moved 0, cells_added 956, cells_removed 601, cells_resized 0, nets_rerouted 26,731 (recorded) | ECO 2 sign-off, frozen and goals |
| ECO 1 frozen table and targets | cells_moved 0, cells_added at most 2,010, cells_removed at most 671 | frozen table passes; cells_moved 0, cells_added 647, cells_removed 209 (eco1-4) | ECO 1 sign-off, frozen and goals |
| ECO 1 set bound | 8 `hclk` cycles | 4 `hclk` edges at most over the bench's error results | ECO 2 sign-off, bench (`test=irq`) |
| Power, func mode at TT | none set | 164.0 mW | ECO 2 sign-off, power |

Verdicts of the run: release 1.3's configuration SIGNOFF PASS (27 checks;
setup +13.1 ps, hold at FF +11.7 ps func and +9.8 ps shift), ECO 1's SIGNOFF
PASS (28 checks) and ECO 2's SIGNOFF PASS (28 checks). Release 1.5 is the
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
its bench patch of two more runs, ECO 2 (`eco/eco2/`, plan "ECO 2") with its
bench passes, the shared ECO scripts (`eco/`), and the project's own checks
with their fault tests (`doc/verification.rst`).

CI (`make ci`) runs five parts side by side, each with its own log in
`build/ci`:

| Part | What it runs |
|---|---|
| `ci_function` | the model's self-test, the grade test, the content stamps of the stages of release 1.3 and both ECOs with their fault test, and sign-off of the lock, design, bench, coverage and mutants of release 1.3 |
| `ci_eco1` | the lock, design and bench of ECO 1's configuration on its patched copy |
| `ci_eco2` | the frozen exceptions' fault test, and the lock, design and bench of ECO 2's configuration on its patched copy |
| `ci_flow` | release 1.3's flow through detailed placement, the early sign-off on the placed database, the floorplan and scan checks, and the four-state and latency runs of the synthesized netlist, with every fault test |
| `ci_n14` | the derivative's synthesis, then side by side its bench (lock, design, bench) and its flow through detailed placement with the early sign-off and the floorplan and scan checks |

The ECOs' and the derivative's coverage, mutants, gate-level runs and every
layout check run in `make signoff`, not in CI.

Open: the own trunk-layer check, with 6 trunk wires below M6 on release 1.5
(5 on release 1.3 and ECO 1 of the same run), and 2 on the derivative, kept
with figures and causes in `signoff/pending`; the derivative's slew on one
`scan_en` branch net and its layout with ECO 2's patches. Release 1.5
(eco2-1, commit 5f38532) is the released block, with its hand-off views
(`doc/release.rst`).

Known limits of what was checked: sign-off's drc reads 220 of the die's 1,100
windows of 10 um; release 1.3 passed on four draws (at most 880 windows, the
draws may overlap), release 1.4 on one, and release 1.5 on four (the sign-off's draw and `--seed` 2, 3 and 4, each 220 windows). The saturation of `READ_STATUS` item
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
    make -j3 signoff # release 1.3, both ECOs and the derivative, each configuration and the own checks on each
    make eco1_src    # the patched copy of rtl/ and tb/ in build/eco1/src
    make eco1        # ECO 1 on release 1.3's final database, into build/eco1/flow
    make eco2        # ECO 2 on ECO 1's final database, into build/eco2/flow
    make eco2_except # ECO 2's frozen exceptions from its edit step's cell list (eco1_except for ECO 1)
    make views BUILD=build/eco2/flow VIEWS=build/eco2/views   # release 1.5's hand-off views
    make n14_src     # the derivative's patched copy of rtl/ and tb/ in build/n14/src
    make n14_final   # the derivative from synthesis to GDS, into build/n14/flow
    make signoff_n14 # the derivative's configuration and own checks
    make views BUILD=build/n14/flow VIEWS=build/n14/views DESIGN_CONFIG=$PWD/derivatives/n14/config.mk

`build/` holds every output and is never committed. The test command is
`make ci`.
