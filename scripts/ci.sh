#!/usr/bin/env bash
# The checks that every landing runs. Each step's log is in build/ci/; the last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
logs=build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$logs/$name.log"
  fi
}

# A sign-off run passes on SIGNOFF PARTIAL or OPEN (failures all pending), and fails otherwise.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

# Function checks of both levels run beside the flow and beside each other. The cluster's mutant
# run is the longest step of all.
function_check() {
  local level=$1
  signoff_step "$logs/${level}_function.out" signoff/xtc_$level.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-$level > /dev/null 2>&1
  echo $? > "$logs/${level}_function.status"
}
function_check cluster &
cluster_pid=$!
function_check lane &
lane_pid=$!

step model_tests make test-model
step macro_views make check-views
step lane_place make place-lane SYNTH_THREADS=4
step lane_floorplan_check make check-floorplan
step lane_equivalence make equiv-lane
step lane_scan_shift make scan-shift-lane
step reset_xcheck make xcheck
step ring_rule make ring-rule
step amp_write make amp-write
step lane_early signoff_step "$logs/lane_early.out" signoff/xtc_lane.toml --early build/xtc_lane/placed.def
step cluster_synthesis make synth-cluster SYNTH_THREADS=4
step cluster_early signoff_step "$logs/cluster_early.out" signoff/xtc_cluster.toml --early build/xtc_cluster/synth.v

wait "$cluster_pid" "$lane_pid"
step lane_function test "$(cat "$logs/lane_function.status" 2>/dev/null)" = 0
tail -15 "$logs/lane_function.out"
step cluster_function test "$(cat "$logs/cluster_function.status" 2>/dev/null)" = 0
tail -15 "$logs/cluster_function.out"

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
