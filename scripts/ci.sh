#!/bin/bash
# Continuous integration: sign-off's lock, design and bench checks (and
# mutants) at both levels, the full-size flow at every level as far as it
# goes, the early sign-off check on each placed layout, equivalence of the
# last netlist with the RTL, and the floorplan and scan check.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# a sign-off run passes when its verdict is PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local config=$1
  local folder=$2
  shift 2
  signoff run "$config" -j "${SIGNOFF_CORES:-8}" --out "$folder" "$@"
}

step signoff_tile_function signoff_step signoff/hrn_tile.toml build/ci/signoff-tile --only lock,design,bench,mutants
step signoff_top_function signoff_step signoff/hrn_top.toml build/ci/signoff-top --only lock,design,bench,mutants

step flow make flow-ci

step slack_tile python3 scripts/check_slack.py hrn_tile build/hrn_tile/place.log signoff/pending
step slack_top python3 scripts/check_slack.py hrn_top build/hrn_top/place.log signoff/pending

step early_tile signoff_step signoff/hrn_tile.toml build/ci/early-tile --early build/hrn_tile/placed.def
step early_top signoff_step signoff/hrn_top.toml build/ci/early-top --early build/hrn_top/placed.def

step floorplan_tile make check-floorplan-tile
step floorplan_top make check-floorplan-top

step lane_toggle make check-lane-toggle

step equivalence_tile make equivalence-tile
step equivalence_top make equivalence-top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
