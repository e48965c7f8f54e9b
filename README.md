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
count macros in the stripe above. The picture is the routed design of route-1,
with the supply nets hidden.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Key to result latency | 19 cycles | 12 cycles | bench `test=workload`, sign-off run `bench` |
| Lookup rate | 960 million/s | 962.5 million/s | bench `test=workload` |
| Full-path update rate | 500 thousand/s | 847 thousand/s (1,298 cycles each) | bench `test=workload` |
| Bench runs | all pass | 10 of 10 pass | `signoff run --only bench` |
| Line and branch coverage | 90% | 96.4% lines, 94.8% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run --only mutants` |
| Setup at SS, placed, aged, with scan, clock gates, OCV and uncertainty | WNS no worse than about -45 ps | -3.5 ps WNS, -94 ps TNS (-112 ps before the setup repair) | place-9, repeated by place-10 |
| Setup at SS after the clock tree and repair | 0 | -57.3 ps WNS, -3.0 ns TNS | cts-5 |
| Hold after the clock tree, SS and FF, aged | 0 | -44.2 ps and -43.1 ps, all at the key port registers | cts-5 |
| Shift-mode hold on the chains, SS and FF | 0 | +37.8 ps and +19.8 ps | cts-5 |
| Utilization at the start | 52% | 52% of synthesized area at the floorplan, 53.2% placed | place-9 |
| Outline ratio | 1.6 to 1.9 | 1.80 (433.2 x 240.8 um core, channels 21.2 um) | place-9 |
| SLVT share | 25% of cells | 0.7% of cells (placed) | place-9 |
| Setup and hold after routing, extracted, aged, sign-off timing | 0 | func: setup -49.7 ps at SS, hold -37.7 ps SS and -33.5 ps FF; shift: hold -274.4 ps SS on the synchronizers' D pins | route-1, `signoff run --only timing` |
| Router violations | 0 | 0 after seven iterations (3 h 46 min) | route-1 |
| Transitions | 90 ps data, 50 ps clock | 2,354 misses, nearly all on the scan-enable tree (up to 813 ps) | route-1 |
| Clock insertion and skew at SS, own check | 400 ps, 120 ps | 524.5 ps and 122.1 ps for clk, 217.9 ps and 42.4 ps for hclk (extracted) | route-1 |
| Clock trunk below M6, own check | none | 196 trunk wires over 1 um on M3 and M5 | route-1 |
| Scan shift and four-state run of the final netlist | pass | 8 chains of 976 to 977 flops shift; no unknown control output; latency 12 cycles | route-1 |

Figures come from the runs named in the table, recorded under `runs/`. The
clock tree figures are placement estimates at both corners.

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
every bench run passes on the synthesized and the final netlist of route-1. The
RTL comparison's failures came from synthesis, which renumbered the queue
storage bits without their constant ones and recoded the engine's return
registers, among other steps. The synthesis script now maps register arrays to
flip-flops first, keeps state encodings and keeps registers out of ROM read
ports, and a synthesized build then proves every register against the RTL
(`runs/gate_level.rst`).

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the reference model (`model/`), the full
RTL at 12 node macros, the testbench with its ten runs, coverage and mutants, the
constraints by mode with the long-life grade, the flow through the clock tree
with scan flops, stitched chains, clock gates and hold repair in both modes, and
the project's own checks with their fault tests (`doc/verification.rst`).

CI runs the model's self-test, the grade test, sign-off of the lock, design,
bench, coverage and mutants, the flow through detailed placement, the early
sign-off on the placed database (PARTIAL, with lock, placement, sdc,
constrained and exceptions passing), the floorplan and scan checks, and the
four-state and latency run of the synthesized netlist, with every fault test.

Open: the first pass has routed the block (route-1, `runs/route_first.rst`) to
a database with no router violation, a GDS and the hand-off views (`make
views`: LEF abstract, SS and FF timing models, netlist, SPEF, SDC, GDS). The
sign-off command then ran on it group by group, not yet as one whole run. Size,
equivalence of the final and synthesized netlists, structure, placement,
macros, grid, routing, antenna and LVS pass, and `signoff/pending` gives each
check that failed or did not finish with its figure. The main misses are the netlists failing the testbench (see RTL
freeze), setup of -50 ps at SS, hold of -38 ps at the key inputs and of -274 ps
on the synchronizers' D pins in shift mode, slew on the
scan-enable tree, a clock tree with 524.5 ps of insertion and 122.1 ps of skew
at SS against the plan's 400 ps and 120 ps and 196 trunk wires below M6
(`runs/cts_hold.rst`), and a scan output timed on the wrong clock. The design is not signed off.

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
