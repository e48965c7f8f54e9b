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
count macros in the stripe above. The picture is the routed design of eco-3
(route-7 after the ECO stage), with the supply nets hidden; `runs/route_clocks.png`
shows its two clock trees.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Key to result latency | 19 cycles | 12 cycles | bench `test=workload`, sign-off run `bench` |
| Lookup rate | 960 million/s | 962.5 million/s | bench `test=workload` |
| Full-path update rate | 500 thousand/s | 847 thousand/s (1,298 cycles each) | bench `test=workload` |
| Bench runs | all pass | 10 of 10 pass | `signoff run --only bench` |
| Bench on the synthesized and final netlists | all pass | 20 of 20 items | eco-3, `make signoff` |
| Line and branch coverage | 90% | 96.1% lines, 94.6% branches | eco-3, `make signoff` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` |
| Setup at SS, placed, aged, with scan, clock gates, OCV and uncertainty | WNS no worse than about -45 ps | -3.5 ps WNS, -94 ps TNS (-112 ps before the setup repair) | place-9, repeated by place-10 |
| Setup at SS after the clock tree and repair | 0 | -14.0 ps WNS, -39 ps TNS (placement estimates) | cts-12 |
| Hold after the clock tree, SS and FF, aged | 0 | +23.7 ps and -7.0 ps (placement estimates) | cts-12 |
| Shift-mode hold on the chains, SS and FF | 0 | +21.4 ps and +4.8 ps | cts-12 |
| Utilization at the start | 52% | 52% of synthesized area at the floorplan, 53.2% placed | place-11 |
| Outline ratio | 1.6 to 1.9 | 1.80 (433.2 x 240.8 um core, channels 21.2 um) | place-11 |
| SLVT share | 25% of cells | 5.7% of cells (own check, final database) | eco-3 |
| Setup and hold after routing, extracted, aged | 0 | setup +12.5 ps at SS; hold +11.0 ps at FF in func and +9.0 ps at FF in shift, met at every corner | eco-3 (commit 98929be), `make signoff` |
| Port registers against the mean clock arrival | 45.45 ps | 18.8 ps at most, every corner (`clk` port registers 290.9 to 309.0 ps at SS, own check) | eco-3, `make signoff` |
| Router violations | 0 | 0 after the ECO stage's full route; route-7 0 (20 min 30 s on 8 threads) | eco-3, route-7 |
| Transitions | 90 ps data, 50 ps clock | no data pin over at any corner (worst 89.1 ps at SS); no clock pin over 50 ps at SS (worst 36.4 ps of 8,917, tree buffers included, grade record); sign-off clock slew 21.7 ps at TT | eco-3, `make signoff`, `make grade_record` |
| Static IR drop | 2% | 1.34% (9.4 mV), worst rail | eco-3, `make signoff` |
| DRC (220 of 1,100 windows) | none beyond a stock block's | none | eco-3, `make signoff` |
| Clock insertion and skew at SS, own check | 400 ps, 120 ps | clk 330.3 ps and 49.0 ps; hclk 143.5 ps and 9.1 ps (eco-2: 449.2 ps and 143.0 ps for clk) | eco-3 |
| Clock trunk below M6, own check | none | 16 trunk wires over 1 um on eco-3, the release; 10 on eco-6 with the trunk routed first (clean build of 627cc7e, not released: sign-off drc failed), open | eco-3, eco-6 |
| Scan shift and four-state run of the final netlist | pass | every chain shifts; no unknown control output | eco-3, `make signoff` |
| Power, func mode at TT | none set | 164.0 mW, of which the memories' Liberty figures are 148.7 mW and the clock tree 10.3 mW | eco-3, `make signoff` |

Figures come from the runs named in the table, recorded under `runs/`. The
cts-12 figures are placement estimates at both corners. Release 1.2 is
route-7 and its ECO stage eco-3, built from a clean checkout of commit 98929be
with an empty build folder by `make signoff NUM_CORES=8` from synthesis on
(`runs/route_seventh.rst`). That run passed 28 sign-off checks and failed
record alone, because `runs/signoff.csv` still held eco-2's cell area and
power (3.0% and 3.4% lower). A full `signoff run --record` at the same commit
on the same database then renewed the record and ended in SIGNOFF PASS (28
checks passed; record not compared while recording).
The own checks scan_shift, xcheck, check_floorplan and check_scan pass, and
check_clock passes everything but trunk layers (`signoff/pending`).

The design is not signed off on the trunk-layer target. The eighth pass
(`runs/route_eighth.rst`) routes the clock trunk on its own ahead of the other
nets and keeps its wires through the ECO stage, which took the count from 16
to 10 on eco-6, a clean build of commit 627cc7e by `make signoff NUM_CORES=8`.
That build is not a release: its sign-off failed on drc alone (two V1
corner-spacing markers at clock-gate leaf nets, 28 checks passed, record
passed), so release 1.2 stays the release. A later trial that also keeps each
trunk load 4 um from its net's driver left 5 (route-11 and eco-7), but its ECO
stage left hold at FF at -9.2 ps, a miss not yet explained; that change is in
the flow and not yet signed off.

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

Open, on eco-3 (`runs/route_seventh.rst`): the own trunk-layer check, with 16
trunk wires below M6 beyond 1 um, kept with its figure and causes in
`signoff/pending`; the unreleased eco-6 has 10 (`runs/route_eighth.rst`).
`make trunk_wires CHECK_ODB=...` lists each remaining wire with its class. The clock trees are built by
`flow/clock_tree.tcl` (`doc/plan.rst`, Clock trees) and meet the grade's
clock transition, insertion and skew. The hand-off views of eco-3 are built
and pass their checks (`doc/release.rst`).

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
