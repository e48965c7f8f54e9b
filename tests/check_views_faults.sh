#!/usr/bin/env bash
# The checks of the hand-off views must pass the views that make views wrote
# and fail on copies with known faults, naming each fault.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/flow}
views=${VIEWS:-build/views}
work=build/tests/check_views
rm -rf "$work"
mkdir -p "$work"

for file in andrias_lpm.lef andrias_lpm_slow.lib andrias_lpm.v; do
  [ -s "$views/$file" ] || { echo "FAIL: $views/$file is missing; run make views first"; exit 1; }
done

# expect_failure LOG ITEM...: the check failed and reported every item
expect_failure() {
  local log=$1 status=$2
  shift 2
  grep -E '^(PASS|FAIL) ' "$log" || true
  if [ "$status" -eq 0 ]; then
    echo "FAIL: the check passed $log's input"
    exit 1
  fi
  for item in "$@"; do
    grep -qE "^FAIL +$item" "$log" || { echo "FAIL: no '$item' failure in $log"; exit 1; }
  done
}

# ABSTRACT
make --no-print-directory check_lef BUILD="$build" VIEWS="$views" VIEW_LOGS="$PWD/$work/logs" > "$work/lef_clean.log" 2>&1 || {
  grep -E '^FAIL ' "$work/lef_clean.log" || tail -5 "$work/lef_clean.log"
  echo "FAIL: check_lef does not pass the written LEF"
  exit 1
}
python3 tests/cases/views_faults.py lef "$views/andrias_lpm.lef" "$work/andrias_lpm.lef"
set +e
make --no-print-directory check_lef BUILD="$build" VIEWS="$views" VIEW_LOGS="$PWD/$work/logs" VIEW_LEF="$PWD/$work/andrias_lpm.lef" \
  > "$work/lef_faults.log" 2>&1
status=$?
set -e
expect_failure "$work/lef_faults.log" $status "pins +scan_en" "sides +key_ready" "supply_pins +VSS" "obstructions +M3"

# NETLIST
make --no-print-directory check_netlist_ports BUILD="$build" VIEWS="$views" > "$work/netlist_clean.log" 2>&1 || {
  grep -E '^FAIL ' "$work/netlist_clean.log" || tail -5 "$work/netlist_clean.log"
  echo "FAIL: check_netlist_ports does not pass the written netlists"
  exit 1
}
python3 tests/cases/views_faults.py netlist "$views/andrias_lpm.v" "$work/andrias_lpm.v"
set +e
make --no-print-directory check_netlist_ports BUILD="$build" VIEWS="$views" VIEW_NETLISTS="$work/andrias_lpm.v" \
  > "$work/netlist_faults.log" 2>&1
status=$?
set -e
expect_failure "$work/netlist_faults.log" $status "ports +andrias_lpm.v: .*irq is input.*scan_en missing"

# TIMING MODEL
# The slow model alone, from a folder that holds the faulty copy under the
# name that the check reads. The fast model is checked by make check_views.
python3 tests/cases/views_faults.py liberty "$views/andrias_lpm_slow.lib" "$work/andrias_lpm_slow.lib"
set +e
make --no-print-directory check_liberty BUILD="$build" VIEWS="$views" VIEW_LOGS="$PWD/$work/logs" VIEW_LIB_DIR="$PWD/$work" \
  VIEW_CORNERS=slow > "$work/liberty_faults.log" 2>&1
status=$?
set -e
expect_failure "$work/liberty_faults.log" $status "arc +key_vrf\[3\] clk setup_rising" "missing_arc +result_hit clk rising_edge"
others=$(grep -E '^FAIL +(arc|missing_arc) ' "$work/liberty_faults.log" | grep -vE 'key_vrf\[3\] clk setup_rising|result_hit clk rising_edge' || true)
if [ -n "$others" ]; then
  echo "$others"
  echo "FAIL: check_liberty also failed arcs that were left as written"
  exit 1
fi

echo "PASS: every check passed the written views and failed on each fault"
