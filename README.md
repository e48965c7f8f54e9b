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
count macros in the stripe above. The picture is the routed design of eco-2 (route-6 after the ECO stage),
with the supply nets hidden.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Key to result latency | 19 cycles | 12 cycles | bench `test=workload`, sign-off run `bench` |
| Lookup rate | 960 million/s | 962.5 million/s | bench `test=workload` |
| Full-path update rate | 500 thousand/s | 847 thousand/s (1,298 cycles each) | bench `test=workload` |
| Bench runs | all pass | 10 of 10 pass | `signoff run --only bench` |
| Bench on the synthesized and final netlists | all pass | 20 of 20 items | eco-2, `make signoff` |
| Line and branch coverage | 90% | 96.4% lines, 94.8% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` |
| Setup at SS, placed, aged, with scan, clock gates, OCV and uncertainty | WNS no worse than about -45 ps | -3.5 ps WNS, -94 ps TNS (-112 ps before the setup repair) | place-9, repeated by place-10 |
| Setup at SS after the clock tree and repair | 0 | -113.5 ps WNS, -11.2 ns TNS, worst at clock-gate enables of the update engine | cts-6 |
| Hold after the clock tree, SS and FF, aged | 0 | -45.7 ps and -35.1 ps, at the key port registers | cts-6 |
| Shift-mode hold on the chains, SS and FF | 0 | +42.6 ps and +19.9 ps | cts-6 |
| Utilization at the start | 52% | 52% of synthesized area at the floorplan, 53.2% placed | place-11 |
| Outline ratio | 1.6 to 1.9 | 1.80 (433.2 x 240.8 um core, channels 21.2 um) | place-11 |
| SLVT share | 25% of cells | 3.7% of cells (own check, final database) | eco-2 |
| Setup and hold after routing, extracted, aged | 0 | setup +9.3 ps at SS (key port registers); hold +13.2 ps at FF in func and +10.7 ps at FF in shift, met at every corner (route-6 before the ECO: hold -2.5 ps and -9.2 ps at FF) | eco-2 (commit 902fea8), `make signoff` |
| Port registers against the mean clock arrival | 45.45 ps | within at every corner for `clk` and `hclk` (port registers 369.0 to 378.8 ps at SS, own check) | eco-2, `make signoff` |
| Router violations | 0 | 0 after the ECO stage's full route (41 min 40 s on 8 threads); route-6 0 after five passes | eco-2, route-6 |
| Transitions | 90 ps data, 50 ps clock | no data pin over at any corner (route-6: 8 pins, worst 114.7 ps); sign-off clock slew passes (45.8 ps); 50 ps clock limit of the grade at SS missed, see Status | eco-2, `make signoff` |
| Static IR drop | 2% | 1.42% (9.9 mV), worst rail | eco-2, `make signoff` |
| DRC (220 of 1,100 windows) | none beyond a stock block's | none | eco-2, `make signoff` |
| Clock insertion and skew at SS, own check | 400 ps, 120 ps | best 443.0 ps and 132.5 ps for clk on route-4 (route-6: 449.6 ps and 142.8 ps); hclk 188.6 ps and 30.1 ps | route-4, route-6 |
| Clock trunk below M6, own check | none | best 6 trunk wires over 1 um on route-4 (route-6: 12; route-2: 227) | route-4, route-6 |
| Scan shift and four-state run of the final netlist | pass | every chain shifts; no unknown control output | eco-2, `make signoff` |
| Power, func mode at TT | none set | 158.6 mW, of which the memories' Liberty figures are most | eco-2, `make signoff` |

Figures come from the runs named in the table, recorded under `runs/`. The
cts-6 figures are placement estimates at both corners. Route-6 is the latest
routed run, built from a clean clone (`runs/route_fifth.rst`); eco-2 is
route-6 after the ECO stage in the same clone, with no earlier stage rerun, and
is the release run (`runs/route_sixth.rst`). Its `make signoff` at commit
902fea8 passed 28 checks, among them slack, electrical, ir, drc, clocks,
routing, gatesim, equiv, rtl and mutants, and failed record alone, because
`runs/signoff.csv` still held route-6's hold figure (-9.2 ps against
+10.7 ps). A full `signoff run --record` at the same commit on
the same database then renewed the record and ended in SIGNOFF PASS (28 checks
passed; record not compared while recording). The own checks scan_shift, xcheck, check_floorplan
and check_scan pass, and check_clock fails on insertion, skew and trunk layers
(`signoff/pending`).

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
frozen at 12 node macros, the testbench with its ten runs, coverage and
mutants, the constraints by mode with the long-life grade, the flow from RTL to
GDS with scan flops, stitched chains, clock gates and hold repair in both modes,
the ECO stage on the routed database (`doc/plan.rst`, Repair after routing),
and the project's own checks with their fault tests (`doc/verification.rst`).

CI runs the model's self-test, the grade test, sign-off of the lock, design,
bench, coverage and mutants, the flow through detailed placement, the early
sign-off on the placed database (lock, placement, sdc, constrained and
exceptions pass), the floorplan and scan checks, and the four-state and latency
run of the synthesized netlist, with every fault test.

Open, on eco-2 (`runs/route_sixth.rst`): the own clock checks (insertion,
skew and trunk layers), each missed by three routed trees and kept with its
best figure, and the grade's 50 ps clock transition at SS, missed on 1,428 of
8,352 clock pins, of which 1,412 are registers driven by their clock gate's
clone (clusters of up to 16); sign-off's own clock slew check passes.
`signoff/pending` gives each with its figure and cause. The hand-off views of
eco-2 are built and pass their checks (`doc/release.rst`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
this project configures in `signoff/` and never wraps or copies),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3. The ASAP7 platform of the flow scripts is
the only kit used.

## Running

    make ci          # the landing checks, as .ci/run calls them
    make place       # RTL through detailed placement into build/flow
    make cts route final views signoff

`build/` holds every output and is never committed. The test command is
`make ci`.
