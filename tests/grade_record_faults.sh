#!/usr/bin/env bash
# The grade record must refuse a final database given without its SPEF, an
# SDC that carries none of the grade's derates and a clock report without
# its trunk-layer line, each with the section that could not be made.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build/flow}
results=$build/results/asap7/andrias_lpm/base
database=${CHECK_ODB:-$results/6_final.odb}
constraints=${CHECK_SDC:-$results/6_final.sdc}
parasitics=${CHECK_SPEF:-$results/6_final.spef}
clock_report=${CHECK_REPORT:-$build/clock_check.rpt}
work=${WORK:-build/tests/grade_record}
mkdir -p "$work"
work=$(realpath "$work")

for file in "$database" "$constraints" "$parasitics" "$clock_report"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# Fresh copies, newer than the database, so the Makefile does not run the clock check
cp tests/cases/clock_report_no_trunk.rpt "$work/clock_no_trunk.rpt"
cp "$clock_report" "$work/clock.rpt"
grep -v '^set_timing_derate' "$constraints" > "$work/no_derate.sdc"
if grep -q set_timing_derate "$work/no_derate.sdc" || ! grep -q set_timing_derate "$constraints"; then
  echo "FAIL: $constraints carries no derate to remove"
  exit 1
fi

# CASES
# name, SPEF, SDC, clock report, section that must fail
cases=(
  "no_spef||$constraints|$work/clock.rpt|parasitics"
  "missing_spef|$work/none.spef|$constraints|$work/clock.rpt|parasitics"
  "no_derate|$parasitics|$work/no_derate.sdc|$work/clock.rpt|derates"
  "no_trunk_line|$parasitics|$constraints|$work/clock_no_trunk.rpt|trunk_layers"
)
failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name spef sdc report section <<< "$entry"
  record=$work/$name.txt
  set +e
  make --no-print-directory grade_record BUILD=$(realpath --relative-to=. "$work")/flow CHECK_ODB=$(realpath "$database") \
    CHECK_SDC=$(realpath "$sdc") CHECK_SPEF=$spef CHECK_REPORT=$report \
    GRADE_RECORD=$record > "$work/$name.log" 2>&1
  status=$?
  set -e
  if [ $status -eq 0 ] || [ -f "$record" ]; then
    echo "FAIL: $name: the record was written"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL  $section:" "$work/$name.log"; then
    echo "FAIL: $name: no $section failure reported, see $work/$name.log"
    failures=$((failures + 1))
  else
    echo "PASS: $name: $(grep -m1 "^FAIL  $section:" "$work/$name.log")"
  fi
done
[ $failures -eq 0 ] || exit 1
echo "PASS: the record refused every bad input"
