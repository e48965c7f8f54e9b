#!/usr/bin/env bash
# Four-state simulation of a netlist: control outputs must be known once
# both resets have acted, and one lookup must return within the latency bound.
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD:-build/flow}
results=$build/results/asap7/andrias_lpm/base
netlist=${NETLIST:-$results/1_2_yosys.v}
work=${WORK:-build/tests/xcheck}
mkdir -p "$work"

[ -f "$netlist" ] || { echo "XCHECK FAIL: $netlist is missing"; exit 1; }

tclsh tests/cell_models.tcl "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/asap7_cells.v"
# EXTRA_SOURCES may add a wrapper around the netlist
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  tests/xcheck_tb.sv "$netlist" ${EXTRA_SOURCES:-} "$work/asap7_cells.v" sim/fakeram7_2048x39.v sim/fakeregfile_128x64.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
grep -E "unknown at|^FIGURE|^XCHECK" "$work/xcheck.log" || tail -5 "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
