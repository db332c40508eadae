#!/usr/bin/env bash
# runs every CI step, even after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log $out/$name.log)"
    tail -25 "$out/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# a signoff run passes when its verdict is PASS, OPEN or PARTIAL
verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# both levels at once; each mutant repeats the bench runs
function_checks() {
  verdict "$out/top_function.run" signoff/rps_top.toml -j 4 --only lock,design,bench,mutants --out "$out/signoff/rps_top" &
  local top=$!
  verdict "$out/slice_function.run" signoff/rps_slice.toml -j 3 --only lock,design,bench,mutants --out "$out/signoff/rps_slice"
  local slice=$?
  wait $top && [ $slice -eq 0 ]
}

step lock signoff lock
step model python3 model/rps_model.py --selftest
step eco_markers tclsh scripts/eco_markers_test.tcl
step reset_sim make reset-sim CHECKS_CPUS=12-14

# the bench and the mutants run beside the flow
function_checks > "$out/function.log" 2>&1 &
function_pid=$!

step slice_place make ci-place NUM_CORES=6
step slice_early verdict "$out/slice_early.run" signoff/rps_slice.toml -j 4 --early build/rps_slice/place.odb --out "$out/signoff/rps_slice.early"
step slice_scan make scan-sim-slice CHECKS_SLICE_ODB=build/rps_slice/place.odb CHECKS_CPUS=12-14
step slice_views make slice-abstract SLICE_VIEW_STAGE=place NUM_CORES=6
step top_synth make top-synth TOP_CORES=4 TOP_EARLY_DIR="$PWD/build/rps_slice"
step reset_pin make reset-pin CHECKS_CPUS=12-14
step top_early verdict "$out/top_early.run" signoff/rps_top.toml -j 4 --early build/rps_top/synth.v --out "$out/signoff/rps_top.early"

echo "=== function: signoff --only lock,design,bench,mutants on both levels"
if wait $function_pid; then
  echo "PASS function"
  passed=$((passed + 1))
else
  echo "FAIL function (log $out/function.log)"
  tail -60 "$out/function.log"
  failed=$((failed + 1))
  failures+=(function)
fi

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
