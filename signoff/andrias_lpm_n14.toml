# The derivative of 1,792 nodes (NODE_MACROS 14): release 1.4's function,
# its own layout from synthesis, and its own locked limits, which are the
# released block's with a larger die ceiling. The feed points follow the
# released rule on the derivative's die, written by
# derivatives/n14/feed_points.tcl into an included file.
include = ["signoff/andrias_lpm_n14.limits.toml", "signoff/andrias_lpm_n14.power.toml"]
name = "andrias_lpm_n14"
design = "derivatives/n14/design.json"

# The derivative's flow writes into build/n14/flow, and make signoff passes
# the folder that it built.
[vars]
build = "build/n14/flow"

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
# The lookup-error toggle is the ECO's one new crossing. The constraints hold
# every path into a synchronizer's first stage from the other clock to one
# core period with no hold check (constraints/andrias_lpm.sdc, "Clock domain
# crossings"), which takes in u_error.toggle_sync.first with no change to
# the file: one core period keeps the toggle's wire delay under its spacing
# of three core cycles, and the clocks are unrelated, so a hold check has no
# meaning.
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
