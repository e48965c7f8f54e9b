#!/usr/bin/env bash
# The four-state check must fail on a netlist whose results leave eight
# cycles late, naming the latency and no unknown output.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/flow}
results=$build/results/asap7/andrias_lpm/base
netlist=${NETLIST:-$results/1_2_yosys.v}
work=${WORK:-build/tests/latency_faults}
mkdir -p "$work"

[ -f "$netlist" ] || { echo "FAIL: $netlist is missing"; exit 1; }
sed 's/^module andrias_lpm(/module andrias_lpm_netlist(/' "$netlist" > "$work/netlist.v"
[ "$(grep -c '^module andrias_lpm_netlist(' "$work/netlist.v")" -eq 1 ] \
  || { echo "FAIL: no andrias_lpm module to rename in $netlist"; exit 1; }

set +e
BUILD=$build NETLIST=$work/netlist.v EXTRA_SOURCES=tests/cases/latency_delay.sv WORK=$work \
  tests/xcheck.sh > "$work/run.log" 2>&1
status=$?
set -e

grep -E 'unknown at|^FIGURE|^XCHECK' "$work/run.log" || true
if [ $status -eq 0 ]; then
  echo "FAIL: the four-state check passed results 20 cycles after their keys"
  exit 1
fi
grep -q '^FIGURE latency_cycles 20$' "$work/run.log" || { echo "FAIL: latency of 20 cycles not measured"; exit 1; }
grep -q '^XCHECK FAIL: latency ' "$work/run.log" || { echo "FAIL: latency is not named"; exit 1; }
if grep -E '^[a-z_]+ unknown at' "$work/run.log"; then
  echo "FAIL: the delay line made outputs unknown"
  exit 1
fi
echo "PASS: the four-state check failed on latency alone"
