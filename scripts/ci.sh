#!/bin/bash
# Continuous integration: sign-off's lock, design, bench, mutant and coverage
# checks at both levels, the full-size flow through detailed routing and GDS
# at every level, the early sign-off check on each placed layout, equivalence
# of each level's final netlist with the RTL, the bench's random runs on
# three-slot tiles, and the project's own checks of floorplan, scan, reset,
# cell mix and routed slack.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name  ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($seconds s)"
    tail -25 "$out/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# a step in the background, on its own cores; its result is read by collect
background() {
  local name=$1
  shift
  ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
}

collect() {
  local name=$1
  wait
  if [ -f "$out/$name.status" ]; then
    read -r status seconds < "$out/$name.status"
  else
    status=1 seconds=0
  fi
  record "$name" "$status" "$seconds"
}

# a sign-off run passes when its verdict is PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local config=$1
  local folder=$2
  shift 2
  signoff run "$config" -j "${SIGNOFF_CORES:-6}" --out "$folder" "$@"
}

# the sign-off runs on RTL take cores 8 to 13 one after the other, while the flow has 0 to 7
function_checks() {
  local status=0
  local only=lock,design,bench,mutants,coverage
  taskset -c 8-13 signoff run signoff/hrn_tile.toml -j 6 --out build/ci/signoff-tile --only $only || status=1
  taskset -c 8-13 signoff run signoff/hrn_top.toml -j 6 --out build/ci/signoff-top --only $only || status=1
  return $status
}

rm -f "$out"/*.status
background signoff_function function_checks
step flow make flow-route handoff CPUS=0-7 THREADS=8
collect signoff_function

step routed_tile python3 scripts/check_routed.py hrn_tile build/hrn_tile/eco.log signoff/pending
step routed_top python3 scripts/check_routed.py hrn_top build/hrn_top/eco.log signoff/pending

step early_tile signoff_step signoff/hrn_tile.toml build/ci/early-tile --early build/hrn_tile/placed.def
step early_top signoff_step signoff/hrn_top.toml build/ci/early-top --early build/hrn_top/placed.def

step floorplan_tile make check-floorplan-tile
step floorplan_top make check-floorplan-top

step lane_toggle make check-lane-toggle
step bench_slots3 make check-bench-slots3
step scan_tile make check-scan-tile
step scan_top make check-scan-top
step reset_tile make check-reset-x-tile
step reset_top make check-reset-x-top
step cells_tile make check-cells-tile
step cells_top make check-cells-top
step flat_timing make flat-timing check-clock-skew CPUS=0-7 THREADS=4

step equivalence_tile make equivalence-tile
step equivalence_top make equivalence-top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
