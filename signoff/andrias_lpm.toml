include = "signoff/andrias_lpm.limits.toml"
design = "design.json"

# The flow writes into its build folder (WORK_HOME), under ORFS's own results
# folders. make signoff passes the folder that it built.
[vars]
build = "build/flow"

[files]
synth = "$build/results/asap7/andrias_lpm/base/1_2_yosys.v"
odb = "$build/results/asap7/andrias_lpm/base/6_final.odb"
gds = "$build/results/asap7/andrias_lpm/base/6_final.gds"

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
# Feed points stand for the chip's bumps on the M9 straps (1.6 um wide, 21.6 um pitch, VDD at 4.0 um and VSS
# at 6.0 um from the core edge). Each rail has a bump on every second strap of its own and every 50 um along it,
# and a bump feeds three points on the strap under its pad.
[power]
sources.VDD = [
    ["M9", 6.56, 16.0], ["M9", 6.56, 22.0], ["M9", 6.56, 28.0], ["M9", 6.56, 66.0], ["M9", 6.56, 72.0],
    ["M9", 6.56, 78.0], ["M9", 6.56, 116.0], ["M9", 6.56, 122.0], ["M9", 6.56, 128.0], ["M9", 6.56, 166.0],
    ["M9", 6.56, 172.0], ["M9", 6.56, 178.0], ["M9", 6.56, 216.0], ["M9", 6.56, 222.0], ["M9", 6.56, 228.0],
    ["M9", 49.76, 16.0], ["M9", 49.76, 22.0], ["M9", 49.76, 28.0], ["M9", 49.76, 66.0], ["M9", 49.76, 72.0],
    ["M9", 49.76, 78.0], ["M9", 49.76, 116.0], ["M9", 49.76, 122.0], ["M9", 49.76, 128.0], ["M9", 49.76, 166.0],
    ["M9", 49.76, 172.0], ["M9", 49.76, 178.0], ["M9", 49.76, 216.0], ["M9", 49.76, 222.0], ["M9", 49.76, 228.0],
    ["M9", 92.96, 16.0], ["M9", 92.96, 22.0], ["M9", 92.96, 28.0], ["M9", 92.96, 66.0], ["M9", 92.96, 72.0],
    ["M9", 92.96, 78.0], ["M9", 92.96, 116.0], ["M9", 92.96, 122.0], ["M9", 92.96, 128.0], ["M9", 92.96, 166.0],
    ["M9", 92.96, 172.0], ["M9", 92.96, 178.0], ["M9", 92.96, 216.0], ["M9", 92.96, 222.0], ["M9", 92.96, 228.0],
    ["M9", 136.16, 16.0], ["M9", 136.16, 22.0], ["M9", 136.16, 28.0], ["M9", 136.16, 66.0], ["M9", 136.16, 72.0],
    ["M9", 136.16, 78.0], ["M9", 136.16, 116.0], ["M9", 136.16, 122.0], ["M9", 136.16, 128.0], ["M9", 136.16, 166.0],
    ["M9", 136.16, 172.0], ["M9", 136.16, 178.0], ["M9", 136.16, 216.0], ["M9", 136.16, 222.0], ["M9", 136.16, 228.0],
    ["M9", 179.36, 16.0], ["M9", 179.36, 22.0], ["M9", 179.36, 28.0], ["M9", 179.36, 66.0], ["M9", 179.36, 72.0],
    ["M9", 179.36, 78.0], ["M9", 179.36, 116.0], ["M9", 179.36, 122.0], ["M9", 179.36, 128.0], ["M9", 179.36, 166.0],
    ["M9", 179.36, 172.0], ["M9", 179.36, 178.0], ["M9", 179.36, 216.0], ["M9", 179.36, 222.0], ["M9", 179.36, 228.0],
    ["M9", 222.56, 16.0], ["M9", 222.56, 22.0], ["M9", 222.56, 28.0], ["M9", 222.56, 66.0], ["M9", 222.56, 72.0],
    ["M9", 222.56, 78.0], ["M9", 222.56, 116.0], ["M9", 222.56, 122.0], ["M9", 222.56, 128.0], ["M9", 222.56, 166.0],
    ["M9", 222.56, 172.0], ["M9", 222.56, 178.0], ["M9", 222.56, 216.0], ["M9", 222.56, 222.0], ["M9", 222.56, 228.0],
    ["M9", 265.76, 16.0], ["M9", 265.76, 22.0], ["M9", 265.76, 28.0], ["M9", 265.76, 66.0], ["M9", 265.76, 72.0],
    ["M9", 265.76, 78.0], ["M9", 265.76, 116.0], ["M9", 265.76, 122.0], ["M9", 265.76, 128.0], ["M9", 265.76, 166.0],
    ["M9", 265.76, 172.0], ["M9", 265.76, 178.0], ["M9", 265.76, 216.0], ["M9", 265.76, 222.0], ["M9", 265.76, 228.0],
    ["M9", 308.96, 16.0], ["M9", 308.96, 22.0], ["M9", 308.96, 28.0], ["M9", 308.96, 66.0], ["M9", 308.96, 72.0],
    ["M9", 308.96, 78.0], ["M9", 308.96, 116.0], ["M9", 308.96, 122.0], ["M9", 308.96, 128.0], ["M9", 308.96, 166.0],
    ["M9", 308.96, 172.0], ["M9", 308.96, 178.0], ["M9", 308.96, 216.0], ["M9", 308.96, 222.0], ["M9", 308.96, 228.0],
    ["M9", 352.16, 16.0], ["M9", 352.16, 22.0], ["M9", 352.16, 28.0], ["M9", 352.16, 66.0], ["M9", 352.16, 72.0],
    ["M9", 352.16, 78.0], ["M9", 352.16, 116.0], ["M9", 352.16, 122.0], ["M9", 352.16, 128.0], ["M9", 352.16, 166.0],
    ["M9", 352.16, 172.0], ["M9", 352.16, 178.0], ["M9", 352.16, 216.0], ["M9", 352.16, 222.0], ["M9", 352.16, 228.0],
    ["M9", 395.36, 16.0], ["M9", 395.36, 22.0], ["M9", 395.36, 28.0], ["M9", 395.36, 66.0], ["M9", 395.36, 72.0],
    ["M9", 395.36, 78.0], ["M9", 395.36, 116.0], ["M9", 395.36, 122.0], ["M9", 395.36, 128.0], ["M9", 395.36, 166.0],
    ["M9", 395.36, 172.0], ["M9", 395.36, 178.0], ["M9", 395.36, 216.0], ["M9", 395.36, 222.0], ["M9", 395.36, 228.0],
]
sources.VSS = [
    ["M9", 30.16, 16.0], ["M9", 30.16, 22.0], ["M9", 30.16, 28.0], ["M9", 30.16, 66.0], ["M9", 30.16, 72.0],
    ["M9", 30.16, 78.0], ["M9", 30.16, 116.0], ["M9", 30.16, 122.0], ["M9", 30.16, 128.0], ["M9", 30.16, 166.0],
    ["M9", 30.16, 172.0], ["M9", 30.16, 178.0], ["M9", 30.16, 216.0], ["M9", 30.16, 222.0], ["M9", 30.16, 228.0],
    ["M9", 73.36, 16.0], ["M9", 73.36, 22.0], ["M9", 73.36, 28.0], ["M9", 73.36, 66.0], ["M9", 73.36, 72.0],
    ["M9", 73.36, 78.0], ["M9", 73.36, 116.0], ["M9", 73.36, 122.0], ["M9", 73.36, 128.0], ["M9", 73.36, 166.0],
    ["M9", 73.36, 172.0], ["M9", 73.36, 178.0], ["M9", 73.36, 216.0], ["M9", 73.36, 222.0], ["M9", 73.36, 228.0],
    ["M9", 116.56, 16.0], ["M9", 116.56, 22.0], ["M9", 116.56, 28.0], ["M9", 116.56, 66.0], ["M9", 116.56, 72.0],
    ["M9", 116.56, 78.0], ["M9", 116.56, 116.0], ["M9", 116.56, 122.0], ["M9", 116.56, 128.0], ["M9", 116.56, 166.0],
    ["M9", 116.56, 172.0], ["M9", 116.56, 178.0], ["M9", 116.56, 216.0], ["M9", 116.56, 222.0], ["M9", 116.56, 228.0],
    ["M9", 159.76, 16.0], ["M9", 159.76, 22.0], ["M9", 159.76, 28.0], ["M9", 159.76, 66.0], ["M9", 159.76, 72.0],
    ["M9", 159.76, 78.0], ["M9", 159.76, 116.0], ["M9", 159.76, 122.0], ["M9", 159.76, 128.0], ["M9", 159.76, 166.0],
    ["M9", 159.76, 172.0], ["M9", 159.76, 178.0], ["M9", 159.76, 216.0], ["M9", 159.76, 222.0], ["M9", 159.76, 228.0],
    ["M9", 202.96, 16.0], ["M9", 202.96, 22.0], ["M9", 202.96, 28.0], ["M9", 202.96, 66.0], ["M9", 202.96, 72.0],
    ["M9", 202.96, 78.0], ["M9", 202.96, 116.0], ["M9", 202.96, 122.0], ["M9", 202.96, 128.0], ["M9", 202.96, 166.0],
    ["M9", 202.96, 172.0], ["M9", 202.96, 178.0], ["M9", 202.96, 216.0], ["M9", 202.96, 222.0], ["M9", 202.96, 228.0],
    ["M9", 246.16, 16.0], ["M9", 246.16, 22.0], ["M9", 246.16, 28.0], ["M9", 246.16, 66.0], ["M9", 246.16, 72.0],
    ["M9", 246.16, 78.0], ["M9", 246.16, 116.0], ["M9", 246.16, 122.0], ["M9", 246.16, 128.0], ["M9", 246.16, 166.0],
    ["M9", 246.16, 172.0], ["M9", 246.16, 178.0], ["M9", 246.16, 216.0], ["M9", 246.16, 222.0], ["M9", 246.16, 228.0],
    ["M9", 289.36, 16.0], ["M9", 289.36, 22.0], ["M9", 289.36, 28.0], ["M9", 289.36, 66.0], ["M9", 289.36, 72.0],
    ["M9", 289.36, 78.0], ["M9", 289.36, 116.0], ["M9", 289.36, 122.0], ["M9", 289.36, 128.0], ["M9", 289.36, 166.0],
    ["M9", 289.36, 172.0], ["M9", 289.36, 178.0], ["M9", 289.36, 216.0], ["M9", 289.36, 222.0], ["M9", 289.36, 228.0],
    ["M9", 332.56, 16.0], ["M9", 332.56, 22.0], ["M9", 332.56, 28.0], ["M9", 332.56, 66.0], ["M9", 332.56, 72.0],
    ["M9", 332.56, 78.0], ["M9", 332.56, 116.0], ["M9", 332.56, 122.0], ["M9", 332.56, 128.0], ["M9", 332.56, 166.0],
    ["M9", 332.56, 172.0], ["M9", 332.56, 178.0], ["M9", 332.56, 216.0], ["M9", 332.56, 222.0], ["M9", 332.56, 228.0],
    ["M9", 375.76, 16.0], ["M9", 375.76, 22.0], ["M9", 375.76, 28.0], ["M9", 375.76, 66.0], ["M9", 375.76, 72.0],
    ["M9", 375.76, 78.0], ["M9", 375.76, 116.0], ["M9", 375.76, 122.0], ["M9", 375.76, 128.0], ["M9", 375.76, 166.0],
    ["M9", 375.76, 172.0], ["M9", 375.76, 178.0], ["M9", 375.76, 216.0], ["M9", 375.76, 222.0], ["M9", 375.76, 228.0],
    ["M9", 418.96, 16.0], ["M9", 418.96, 22.0], ["M9", 418.96, 28.0], ["M9", 418.96, 66.0], ["M9", 418.96, 72.0],
    ["M9", 418.96, 78.0], ["M9", 418.96, 116.0], ["M9", 418.96, 122.0], ["M9", 418.96, 128.0], ["M9", 418.96, 166.0],
    ["M9", 418.96, 172.0], ["M9", 418.96, 178.0], ["M9", 418.96, 216.0], ["M9", 418.96, 222.0], ["M9", 418.96, 228.0],
]
