#!/bin/sh
set -u
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
out=build/tests/grade
rm -rf "$out"
mkdir -p "$out"

# Looser slew limit must stop the build
if GRADE_MAX_TRANSITION_PS=120 tclsh scripts/grade.tcl "$out/looser" 2>"$out.log"; then
    echo "FAIL: grade accepted a 120 ps max transition"
    exit 1
fi
grep -q "looser than the grade's 90" "$out.log" || { echo "FAIL: no reason given"; cat "$out.log"; exit 1; }
test ! -e "$out/looser/grade.sdc.tcl" || { echo "FAIL: settings written after refusal"; exit 1; }

# Tighter slew limit is taken
GRADE_MAX_TRANSITION_PS=80 tclsh scripts/grade.tcl "$out/tighter" >/dev/null || { echo "FAIL: tighter value refused"; exit 1; }
grep -q "^set grade_max_transition 80$" "$out/tighter/grade.sdc.tcl" || { echo "FAIL: tighter value not written"; exit 1; }
echo "PASS: grade refuses 120 ps and takes 80 ps"
