#!/usr/bin/env bash
# The four-state check must fail on a netlist whose irq register has lost
# its data input, naming irq alone.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/flow}
results=$build/results/asap7/andrias_lpm/base
database=${CHECK_ODB:-$results/1_synth.odb}
work=${WORK:-build/tests/xcheck_faults}
mkdir -p "$work"

[ -f "$database" ] || { echo "FAIL: $database is missing"; exit 1; }
CASE_IN=$database CASE_OUT=$work/irq_open.v \
  openroad -exit -no_splash tests/cases/xcheck_fault.tcl > "$work/case.log" 2>&1

set +e
NETLIST=$work/irq_open.v WORK=$work tests/xcheck.sh > "$work/run.log" 2>&1
status=$?
set -e

grep -E 'unknown at|^XCHECK' "$work/run.log" || true
if [ $status -eq 0 ]; then
  echo "FAIL: the four-state check passed an irq register without data"
  exit 1
fi
grep -q '^irq unknown at' "$work/run.log" || { echo "FAIL: irq is not reported"; exit 1; }
if grep -E '^(key_ready|result_valid|ahb_hreadyout|ahb_hresp) unknown at' "$work/run.log"; then
  echo "FAIL: outputs without the fault are reported"
  exit 1
fi
echo "PASS: the four-state check failed on irq alone"
