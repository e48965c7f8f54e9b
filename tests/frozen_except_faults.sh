#!/usr/bin/env bash
# The frozen exceptions must be written from a consistent edit list and
# refused where the final database lost a cell that the edit step did not
# list, or kept one that it lists as removed.
set -euo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/frozen_except
work=$(mktemp -d /tmp/frozen_except.XXXXXX)
trap 'rm -rf "$work"' EXIT

expect() {
  local outcome=$1 name=$2 edit=$3 final=$4
  if python3 eco/frozen_except.py --name eco2 --edit "$cases/$edit" --start "$cases/start.txt" \
      --final "$cases/$final" --out "$work/$name.toml" > "$work/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$outcome" ]; then
    cat "$work/$name.log"
    echo "FAIL: $name: the exceptions gave $result, expected $outcome"
    exit 1
  fi
  echo "ok    $name: $result"
}

expect pass consistent edit.txt final.txt
grep -q '"_102_",' "$work/consistent.toml"
grep -q 'link buffers of the chain tails that the scan step moves (1)' "$work/consistent.toml"
expect fail removed_not_listed edit_unlisted.txt final.txt
expect fail listed_but_kept edit.txt final_kept.txt
echo "PASS: frozen exceptions"
