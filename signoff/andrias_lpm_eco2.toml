# ECO 2 (engine count read and register writes in a core reset) on release
# 1.4's routed database, which is ECO 1's: the same locked limits as the
# released design, the patched RTL and bench from make eco2_src, the ECO's own
# database, a [frozen] table against ECO 1's final database and targets of
# its own.
include = ["signoff/andrias_lpm.limits.toml", "signoff/andrias_lpm_eco2.except.toml"]
name = "andrias_lpm_eco2"
design = "eco/eco2/design.json"

# ECO 1 writes into build/eco1/flow and ECO 2 into build/eco2/flow.
[vars]
start = "build/eco1/flow"
eco = "build/eco2/flow"

[files]
synth = "$eco/results/asap7/andrias_lpm/base/1_2_yosys.v"
odb = "$eco/results/asap7/andrias_lpm/base/6_final.odb"
gds = "$eco/results/asap7/andrias_lpm/base/6_final.gds"

# FROZEN
# ECO 1's final database as make signoff builds it is the start.
[frozen]
start = "$start/results/asap7/andrias_lpm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]

# TARGETS OF THE ECO
# Bounds derived in the plan (ECO 2, "Bounds of the frozen figures") from the
# patch's synthesized cone before the first layout run. Filler cells are not
# counted by the frozen check. nets_rerouted is a figure of the frozen check,
# recorded with no bound: the route takes every signal net again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1104

[[goal]]
figure = "cells_removed"
max = 1080

# MODES
# One SDC serves both modes and picks its clocks and case analysis from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/andrias_lpm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/andrias_lpm.sdc"]

# MACROS
# The kit's model of the 2048x39 macro ORs a write into the old word. Ours replaces it.
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# PORTS
# Every port is driven from, and loads, a neighbouring block's port buffer:
# a BUFx4 and 4 fF (a short wire and one register input).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift mode the tester leaves the functional ports at their functional
# budgets, the least of which is the key's, and gives scan_in, scan_en and
# scan_out 3 ns of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# CROSSINGS
# Release 1.4's crossings: ECO 2 adds none.
[[crossing]]
scheme = "synchroniser"
from = ["u_error.toggle$*"]
reason = "lookup-error toggle of the core side, which changes at most once every three core cycles, through the two-flop synchronizer of the fabric side"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset from outside, asynchronous, through the two-flop synchronizer of the core"

[[crossing]]
scheme = "synchroniser"
from = ["*core_reset", "*fabric_extended"]
reason = "core reset seen in the fabric domain and the stretched fabric reset seen in the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray", "*.read_gray"]
reason = "Gray-coded write and read pointers of the command and response queues"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "queue words, copied into the read register only when the synchronized write pointer shows them written"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement; scan_out is tied low in the RTL"

# Lockup latches where a chain passes from the fabric clock to the core clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fabric clock to the core clock"

# The port treats sequential and non-sequential transfers alike, as an AHB-Lite
# slave may, so HTRANS[0] is never read.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the register port handles both the same way"

# POWER
# Feed points stand for the chip's bumps on the M9 straps. The straps are 1.6 um
# wide, and each rail has one every 21.6 um, VSS centred at x = 6.16 um and VDD
# at x = 8.16 um in the die. Each rail has a bump on every second strap of its
# own and every 50 um along it, and a bump feeds three points on the strap
# under its pad.
[power]
sources.VDD = [
    ["M9", 8.16, 16.0], ["M9", 8.16, 22.0], ["M9", 8.16, 28.0], ["M9", 8.16, 66.0], ["M9", 8.16, 72.0],
    ["M9", 8.16, 78.0], ["M9", 8.16, 116.0], ["M9", 8.16, 122.0], ["M9", 8.16, 128.0], ["M9", 8.16, 166.0],
    ["M9", 8.16, 172.0], ["M9", 8.16, 178.0], ["M9", 8.16, 216.0], ["M9", 8.16, 222.0], ["M9", 8.16, 228.0],
    ["M9", 51.36, 16.0], ["M9", 51.36, 22.0], ["M9", 51.36, 28.0], ["M9", 51.36, 66.0], ["M9", 51.36, 72.0],
    ["M9", 51.36, 78.0], ["M9", 51.36, 116.0], ["M9", 51.36, 122.0], ["M9", 51.36, 128.0], ["M9", 51.36, 166.0],
    ["M9", 51.36, 172.0], ["M9", 51.36, 178.0], ["M9", 51.36, 216.0], ["M9", 51.36, 222.0], ["M9", 51.36, 228.0],
    ["M9", 94.56, 16.0], ["M9", 94.56, 22.0], ["M9", 94.56, 28.0], ["M9", 94.56, 66.0], ["M9", 94.56, 72.0],
    ["M9", 94.56, 78.0], ["M9", 94.56, 116.0], ["M9", 94.56, 122.0], ["M9", 94.56, 128.0], ["M9", 94.56, 166.0],
    ["M9", 94.56, 172.0], ["M9", 94.56, 178.0], ["M9", 94.56, 216.0], ["M9", 94.56, 222.0], ["M9", 94.56, 228.0],
    ["M9", 137.76, 16.0], ["M9", 137.76, 22.0], ["M9", 137.76, 28.0], ["M9", 137.76, 66.0], ["M9", 137.76, 72.0],
    ["M9", 137.76, 78.0], ["M9", 137.76, 116.0], ["M9", 137.76, 122.0], ["M9", 137.76, 128.0], ["M9", 137.76, 166.0],
    ["M9", 137.76, 172.0], ["M9", 137.76, 178.0], ["M9", 137.76, 216.0], ["M9", 137.76, 222.0], ["M9", 137.76, 228.0],
    ["M9", 180.96, 16.0], ["M9", 180.96, 22.0], ["M9", 180.96, 28.0], ["M9", 180.96, 66.0], ["M9", 180.96, 72.0],
    ["M9", 180.96, 78.0], ["M9", 180.96, 116.0], ["M9", 180.96, 122.0], ["M9", 180.96, 128.0], ["M9", 180.96, 166.0],
    ["M9", 180.96, 172.0], ["M9", 180.96, 178.0], ["M9", 180.96, 216.0], ["M9", 180.96, 222.0], ["M9", 180.96, 228.0],
    ["M9", 224.16, 16.0], ["M9", 224.16, 22.0], ["M9", 224.16, 28.0], ["M9", 224.16, 66.0], ["M9", 224.16, 72.0],
    ["M9", 224.16, 78.0], ["M9", 224.16, 116.0], ["M9", 224.16, 122.0], ["M9", 224.16, 128.0], ["M9", 224.16, 166.0],
    ["M9", 224.16, 172.0], ["M9", 224.16, 178.0], ["M9", 224.16, 216.0], ["M9", 224.16, 222.0], ["M9", 224.16, 228.0],
    ["M9", 267.36, 16.0], ["M9", 267.36, 22.0], ["M9", 267.36, 28.0], ["M9", 267.36, 66.0], ["M9", 267.36, 72.0],
    ["M9", 267.36, 78.0], ["M9", 267.36, 116.0], ["M9", 267.36, 122.0], ["M9", 267.36, 128.0], ["M9", 267.36, 166.0],
    ["M9", 267.36, 172.0], ["M9", 267.36, 178.0], ["M9", 267.36, 216.0], ["M9", 267.36, 222.0], ["M9", 267.36, 228.0],
    ["M9", 310.56, 16.0], ["M9", 310.56, 22.0], ["M9", 310.56, 28.0], ["M9", 310.56, 66.0], ["M9", 310.56, 72.0],
    ["M9", 310.56, 78.0], ["M9", 310.56, 116.0], ["M9", 310.56, 122.0], ["M9", 310.56, 128.0], ["M9", 310.56, 166.0],
    ["M9", 310.56, 172.0], ["M9", 310.56, 178.0], ["M9", 310.56, 216.0], ["M9", 310.56, 222.0], ["M9", 310.56, 228.0],
    ["M9", 353.76, 16.0], ["M9", 353.76, 22.0], ["M9", 353.76, 28.0], ["M9", 353.76, 66.0], ["M9", 353.76, 72.0],
    ["M9", 353.76, 78.0], ["M9", 353.76, 116.0], ["M9", 353.76, 122.0], ["M9", 353.76, 128.0], ["M9", 353.76, 166.0],
    ["M9", 353.76, 172.0], ["M9", 353.76, 178.0], ["M9", 353.76, 216.0], ["M9", 353.76, 222.0], ["M9", 353.76, 228.0],
    ["M9", 396.96, 16.0], ["M9", 396.96, 22.0], ["M9", 396.96, 28.0], ["M9", 396.96, 66.0], ["M9", 396.96, 72.0],
    ["M9", 396.96, 78.0], ["M9", 396.96, 116.0], ["M9", 396.96, 122.0], ["M9", 396.96, 128.0], ["M9", 396.96, 166.0],
    ["M9", 396.96, 172.0], ["M9", 396.96, 178.0], ["M9", 396.96, 216.0], ["M9", 396.96, 222.0], ["M9", 396.96, 228.0],
]
sources.VSS = [
    ["M9", 27.76, 16.0], ["M9", 27.76, 22.0], ["M9", 27.76, 28.0], ["M9", 27.76, 66.0], ["M9", 27.76, 72.0],
    ["M9", 27.76, 78.0], ["M9", 27.76, 116.0], ["M9", 27.76, 122.0], ["M9", 27.76, 128.0], ["M9", 27.76, 166.0],
    ["M9", 27.76, 172.0], ["M9", 27.76, 178.0], ["M9", 27.76, 216.0], ["M9", 27.76, 222.0], ["M9", 27.76, 228.0],
    ["M9", 70.96, 16.0], ["M9", 70.96, 22.0], ["M9", 70.96, 28.0], ["M9", 70.96, 66.0], ["M9", 70.96, 72.0],
    ["M9", 70.96, 78.0], ["M9", 70.96, 116.0], ["M9", 70.96, 122.0], ["M9", 70.96, 128.0], ["M9", 70.96, 166.0],
    ["M9", 70.96, 172.0], ["M9", 70.96, 178.0], ["M9", 70.96, 216.0], ["M9", 70.96, 222.0], ["M9", 70.96, 228.0],
    ["M9", 114.16, 16.0], ["M9", 114.16, 22.0], ["M9", 114.16, 28.0], ["M9", 114.16, 66.0], ["M9", 114.16, 72.0],
    ["M9", 114.16, 78.0], ["M9", 114.16, 116.0], ["M9", 114.16, 122.0], ["M9", 114.16, 128.0], ["M9", 114.16, 166.0],
    ["M9", 114.16, 172.0], ["M9", 114.16, 178.0], ["M9", 114.16, 216.0], ["M9", 114.16, 222.0], ["M9", 114.16, 228.0],
    ["M9", 157.36, 16.0], ["M9", 157.36, 22.0], ["M9", 157.36, 28.0], ["M9", 157.36, 66.0], ["M9", 157.36, 72.0],
    ["M9", 157.36, 78.0], ["M9", 157.36, 116.0], ["M9", 157.36, 122.0], ["M9", 157.36, 128.0], ["M9", 157.36, 166.0],
    ["M9", 157.36, 172.0], ["M9", 157.36, 178.0], ["M9", 157.36, 216.0], ["M9", 157.36, 222.0], ["M9", 157.36, 228.0],
    ["M9", 200.56, 16.0], ["M9", 200.56, 22.0], ["M9", 200.56, 28.0], ["M9", 200.56, 66.0], ["M9", 200.56, 72.0],
    ["M9", 200.56, 78.0], ["M9", 200.56, 116.0], ["M9", 200.56, 122.0], ["M9", 200.56, 128.0], ["M9", 200.56, 166.0],
    ["M9", 200.56, 172.0], ["M9", 200.56, 178.0], ["M9", 200.56, 216.0], ["M9", 200.56, 222.0], ["M9", 200.56, 228.0],
    ["M9", 243.76, 16.0], ["M9", 243.76, 22.0], ["M9", 243.76, 28.0], ["M9", 243.76, 66.0], ["M9", 243.76, 72.0],
    ["M9", 243.76, 78.0], ["M9", 243.76, 116.0], ["M9", 243.76, 122.0], ["M9", 243.76, 128.0], ["M9", 243.76, 166.0],
    ["M9", 243.76, 172.0], ["M9", 243.76, 178.0], ["M9", 243.76, 216.0], ["M9", 243.76, 222.0], ["M9", 243.76, 228.0],
    ["M9", 286.96, 16.0], ["M9", 286.96, 22.0], ["M9", 286.96, 28.0], ["M9", 286.96, 66.0], ["M9", 286.96, 72.0],
    ["M9", 286.96, 78.0], ["M9", 286.96, 116.0], ["M9", 286.96, 122.0], ["M9", 286.96, 128.0], ["M9", 286.96, 166.0],
    ["M9", 286.96, 172.0], ["M9", 286.96, 178.0], ["M9", 286.96, 216.0], ["M9", 286.96, 222.0], ["M9", 286.96, 228.0],
    ["M9", 330.16, 16.0], ["M9", 330.16, 22.0], ["M9", 330.16, 28.0], ["M9", 330.16, 66.0], ["M9", 330.16, 72.0],
    ["M9", 330.16, 78.0], ["M9", 330.16, 116.0], ["M9", 330.16, 122.0], ["M9", 330.16, 128.0], ["M9", 330.16, 166.0],
    ["M9", 330.16, 172.0], ["M9", 330.16, 178.0], ["M9", 330.16, 216.0], ["M9", 330.16, 222.0], ["M9", 330.16, 228.0],
    ["M9", 373.36, 16.0], ["M9", 373.36, 22.0], ["M9", 373.36, 28.0], ["M9", 373.36, 66.0], ["M9", 373.36, 72.0],
    ["M9", 373.36, 78.0], ["M9", 373.36, 116.0], ["M9", 373.36, 122.0], ["M9", 373.36, 128.0], ["M9", 373.36, 166.0],
    ["M9", 373.36, 172.0], ["M9", 373.36, 178.0], ["M9", 373.36, 216.0], ["M9", 373.36, 222.0], ["M9", 373.36, 228.0],
    ["M9", 416.56, 16.0], ["M9", 416.56, 22.0], ["M9", 416.56, 28.0], ["M9", 416.56, 66.0], ["M9", 416.56, 72.0],
    ["M9", 416.56, 78.0], ["M9", 416.56, 116.0], ["M9", 416.56, 122.0], ["M9", 416.56, 128.0], ["M9", 416.56, 166.0],
    ["M9", 416.56, 172.0], ["M9", 416.56, 178.0], ["M9", 416.56, 216.0], ["M9", 416.56, 222.0], ["M9", 416.56, 228.0],
]
