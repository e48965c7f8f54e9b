#!/usr/bin/env bash
# The clock and Vt check must fail on a database with a clock tree but no
# routing, a third of its cells in SLVT, sixteen buffers in series in front
# of some hclk registers and spare macros that fill at least 75% of the core,
# naming every fault.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/flow}
results=$build/results/asap7/andrias_lpm/base
database=${CHECK_ODB:-$results/4_cts.odb}
constraints=${CHECK_SDC:-$results/4_cts.sdc}
work=${WORK:-build/tests/check_clock}
mkdir -p "$work"
work=$(realpath "$work")

for file in "$database" "$constraints"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
CASE_IN=$database CASE_OUT=$work/slvt.odb \
  openroad -exit -no_splash tests/cases/slvt_fault.tcl > "$work/case.log" 2>&1
CASE_IN=$work/slvt.odb CASE_OUT=$work/skew.odb CASE_LIST=$work/delayed.txt \
  openroad -exit -no_splash tests/cases/clock_skew_fault.tcl >> "$work/case.log" 2>&1
CASE_IN=$work/skew.odb CASE_OUT=$work/faults.odb \
  openroad -exit -no_splash tests/cases/utilization_fault.tcl >> "$work/case.log" 2>&1

set +e
make --no-print-directory check_clock BUILD=$build CHECK_ODB=$work/faults.odb \
  CHECK_SDC=$(realpath "$constraints") CHECK_REPORT=$work/clock.rpt > "$work/check.log" 2>&1
status=$?
set -e

grep -E '^(PASS|FAIL|INFO) ' "$work/check.log" || true
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a database with four faults"
  exit 1
fi
for item in slvt_share trunk_layers utilization insertion_hclk skew_hclk; do
  grep -q "^FAIL  $item " "$work/check.log" || { echo "FAIL: no $item failure reported"; exit 1; }
done

# The latest hclk sink must be one of the delayed registers
latest=$(sed -n 's|^FAIL  insertion_hclk  *slow [0-9.]* ps at \([^ ]*\)/[A-Za-z]* .*|\1|p' "$work/check.log")
grep -qxF "$latest" "$work/delayed.txt" || { echo "FAIL: the latest hclk sink ($latest) is not behind the delay chain"; exit 1; }
echo "PASS: the check failed on every fault"
