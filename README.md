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
count macros in the stripe above. The picture is the routed design of eco-9
(route-12 after the ECO stage, release 1.3), with the supply nets hidden;
`runs/route_clocks.png` shows its two clock trees.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Key to result latency | 19 cycles | 12 cycles | bench `test=workload`, sign-off run `bench` |
| Lookup rate | 960 million/s | 962.5 million/s | bench `test=workload` |
| Full-path update rate | 500 thousand/s | 847 thousand/s (1,298 cycles each) | bench `test=workload` |
| Bench runs | all pass | 10 of 10 pass | `signoff run --only bench` |
| Bench on the synthesized and final netlists | all pass | 20 of 20 items | eco-9, `make signoff` |
| Line and branch coverage | 90% | 96.1% lines, 94.6% branches | eco-9, `make signoff` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` |
| Setup at SS, placed, aged, with scan, clock gates, OCV and uncertainty | WNS no worse than about -45 ps | -3.5 ps WNS, -94 ps TNS (-112 ps before the setup repair) | place-9, repeated by place-10 |
| Setup at SS after the clock tree and repair | 0 | -14.0 ps WNS, -39 ps TNS (placement estimates) | cts-12 |
| Hold after the clock tree, SS and FF, aged | 0 | +23.7 ps and -7.0 ps (placement estimates) | cts-12 |
| Shift-mode hold on the chains, SS and FF | 0 | +21.4 ps and +4.8 ps | cts-12 |
| Utilization at the start | 52% | 52% of synthesized area at the floorplan, 53.2% placed | place-11 |
| Outline ratio | 1.6 to 1.9 | 1.80 (433.2 x 240.8 um core, channels 21.2 um) | place-11 |
| SLVT share | 25% of cells | 5.9% of cells (own check, final database) | eco-9 |
| Setup and hold after routing, extracted, aged | 0 | setup +13.7 ps at SS; hold +11.9 ps at FF in func and +9.7 ps at FF in shift, met at every corner | eco-9 (commit 3fc1a90), `make signoff` |
| Port registers against the mean clock arrival | 45.45 ps | 20.0 ps at most, every corner (`clk` port registers 291.4 to 308.8 ps at SS, own check) | eco-9, `make signoff` |
| Router violations | 0 | 0 after the ECO stage's full route; route-12 0 (26 min 28 s on 8 threads, after the trunk's own pass) | eco-9, route-12 |
| Transitions | 90 ps data, 50 ps clock | no data pin over at any corner (worst 86.9 ps at SS); no clock pin over 50 ps at SS (worst 38.0 ps of 8,917, tree buffers included, grade record); sign-off clock slew 22.6 ps | eco-9, `make signoff`, `make grade_record` |
| Static IR drop | 2% | 1.25% (8.8 mV), worst rail | eco-9, `make signoff` |
| DRC (220 of 1,100 windows) | none beyond a stock block's | none | eco-9, `make signoff` |
| Clock insertion and skew at SS, own check | 400 ps, 120 ps | clk 332.6 ps and 50.1 ps; hclk 144.4 ps and 9.3 ps (eco-2: 449.2 ps and 143.0 ps for clk) | eco-9 |
| Clock trunk below M6, own check | none | 7 trunk wires over 1 um on eco-9, release 1.3 (5 after its route, 2 made by the ECO stage's route); 16 on eco-3, release 1.2; open | eco-9, eco-3 |
| Scan shift and four-state run of the final netlist | pass | every chain shifts; no unknown control output | eco-9, `make signoff` |
| Power, func mode at TT | none set | 164.0 mW, of which the memories' Liberty figures are 148.7 mW and the clock tree 10.3 mW | eco-9, `make signoff` |

Figures come from the runs named in the table, recorded under `runs/`. The
cts-12 figures are placement estimates at both corners. Release 1.3 is
route-12 and its ECO stage eco-9, built from a clean checkout of commit 3fc1a90
with an empty build folder by `make signoff NUM_CORES=8` from synthesis on, in
2 h 26 min (`runs/route_ninth.rst`). Its sign-off ended in SIGNOFF PASS: 29
checks passed, record passed against release 1.2. The own checks scan_shift,
xcheck, check_floorplan and check_scan pass, and check_clock passes everything
but trunk layers (`signoff/pending`). `make views`, `make check_views` and
`make grade_record` pass on the same database, and so do a full `signoff run
--record`, which renewed `runs/signoff.csv`, and three more draws of the drc
windows (`--seed` 2, 3 and 4). It replaces release 1.2 (eco-3, commit
98929be), on which 16 trunk wires stood below M6.

The design is not signed off on the trunk-layer target, and `signoff run
--release` was not run for that reason. Release 1.3 has 7 trunk wires below M6
beyond the check's 1 um: the route, which routes the trunk first and alone,
left 5 (runs on M5 and stubs on M3 and M4 beside a pin), and the ECO stage's
route moved runs of one kept trunk net and made 2 more. Release 1.3 also
carries two fixes from the ninth pass: routing obstructions over the clock
gates' own V1 cuts, after the clean build of 627cc7e (eco-6) failed sign-off
on two V1 corner-spacing markers where the router had put its V1 18.4 and 20.6
nm from a clock gate's cut, and an ECO stage that no longer lets its setup
repair take back the key port paths' hold delay cells, after trial eco-7 left
hold at FF at -9.2 ps.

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

Open, on eco-9 (`runs/route_ninth.rst`): the own trunk-layer check, with 7
trunk wires below M6 beyond 1 um, kept with its figure and causes in
`signoff/pending`. `make trunk_wires CHECK_ODB=...` lists each remaining wire
with its class, and `make cell_cuts CHECK_ODB=...` lists router V1 cuts beside
cells' own cuts (a listing for causes, with no verdict). The clock trees are
built by `flow/clock_tree.tcl` (`doc/plan.rst`, Clock trees) and meet the
grade's clock transition, insertion and skew. The hand-off views of eco-9 are
built and pass their checks (`doc/release.rst`).

Known limits of what was checked: sign-off's drc reads 220 of the die's 1,100
windows of 10 um. Release 1.3 passed on four draws (at most 880 windows, the
draws may overlap). Release 1.2 passed on its one draw; a walk of its routed V1
cuts (`make cell_cuts`) found none of the corner-to-corner kind that failed on
eco-6, but the windows it left out were not checked by any deck.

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
