#!/usr/bin/env bash
# The released stages' content stamps must pass a copy of the checkout as it
# stands and one with a derivative-only change, and fail a copy with a
# changed released script or a changed released recipe.
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/release_stamps.XXXXXX)
trap 'rm -rf "$work"' EXIT

copy_checkout() {
  rm -rf "$work/copy"
  mkdir -p "$work/copy"
  git ls-files -z --cached --others --exclude-standard | xargs -0 -I{} cp --parents {} "$work/copy/"
}

expect() {
  local outcome=$1 name=$2
  if (cd "$work/copy" && python3 scripts/release_stamps.py --check tests/cases/release_stamps.txt > "$work/$name.log" 2>&1); then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$outcome" ]; then
    tail -3 "$work/$name.log"
    echo "FAIL: $name: the stamp check gave $result, expected $outcome"
    exit 1
  fi
  echo "ok    $name: $result"
}

copy_checkout
expect pass unchanged

echo "export N14_TRIAL = 1" >> "$work/copy/derivatives/n14/config.mk"
expect pass derivative_setting

copy_checkout
echo "# changed" >> "$work/copy/flow/eco.tcl"
expect fail released_script

copy_checkout
sed -i 's/RUN_LOG_NAME_STEM=5_4_eco_shift/RUN_LOG_NAME_STEM=5_4_eco_shift_changed/' "$work/copy/Makefile"
expect fail released_recipe

copy_checkout
sed -i 's/^export HOLD_SLACK_MARGIN = 20/export HOLD_SLACK_MARGIN = 21/' "$work/copy/flow/late.mk"
expect fail released_setting

echo "PASS: release stamp faults"
