#!/usr/bin/env bash
# usage: scripts/rate_check.sh LOG_FOLDER [BENCH]
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 LOG_FOLDER [BENCH]"
  exit 2
fi
out=$(realpath -m "$1")
bench=$(realpath -m "${2:-$(dirname "$0")/../tb/rps_rate_tb.sv}")
cd "$(dirname "$0")/.."

cpus=${CHECKS_CPUS:-12-14}
build_limit=${RATE_BUILD_SECONDS:-600}
run_limit=${RATE_RUN_SECONDS:-120}

# figure per 1,000 cycles that each case must reach, from the rate table: one slice
# with four or more backlogged flows sends one get every 2 cycles, and takes
# busy flows' descriptors at one per cycle
declare -A expected=([1]=500 [2]=500 [3]=500 [4]=500 [5]=500 [6]=500 [7]=500 [8]=500 [9]=500
  [10]=500 [11]=500 [12]=500 [13]=500 [14]=500 [15]=1000 [16]=500 [17]=500 [18]=500 [19]=500
  [20]=500 [21]=500 [22]=500 [23]=500 [24]=500)
declare -A unit=([15]=descriptors)
cases=(1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24)

# case 15 times a batch of 100 descriptors, which may take 110 cycles
declare -A lowest=([15]=909.0)

fail() {
  echo "FAIL rate-check: $*"
  exit 1
}

rm -rf "$out/obj" "$out/build.log" "$out/run.log"
mkdir -p "$out" || fail "cannot make $out"
[ -f "$bench" ] || fail "$bench is missing"
[ -f rtl/rps_pkg.sv ] || fail "rtl/rps_pkg.sv is missing"
version=$(verilator --version 2>/dev/null)
[[ $version == "Verilator 5."* ]] || fail "Verilator 5 is needed, found '${version:-none}'"

sources=(rtl/rps_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rps_pkg.sv ] || sources+=("$file")
done

# the bench runs for seconds, so the C++ is built with little optimization to
# keep the build short
timeout "$build_limit" taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module rps_rate_tb --build-jobs 1 -Mdir "$out/obj" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" models/*.v tb/asap7_icg.sv "$bench" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  [ $status -eq 124 ] && fail "the build took more than $build_limit s, see $out/build.log"
  fail "verilator did not build the bench (status $status), see $out/build.log"
fi

timeout "$run_limit" taskset -c "$cpus" "$out/obj/Vrps_rate_tb" > "$out/run.log" 2>&1
status=$?

# one summary line per case, and the bench's own verdict must agree
failed=0
for number in "${cases[@]}"; do
  lines=$(grep -c "^RATE CASE $number \(PASS\|FAIL\): " "$out/run.log" 2>/dev/null)
  if [ "${lines:-0}" != 1 ]; then
    echo "FAIL rate case $number: ${lines:-no} summary lines in $out/run.log"
    failed=1
    continue
  fi
  line=$(grep "^RATE CASE $number \(PASS\|FAIL\): " "$out/run.log")
  echo "$line"
  [[ $line == "RATE CASE $number PASS: "* ]] || failed=1

  # the first rate in the case's unit on the line is its figure, and must lie
  # within 2% of the table's, or between its own lowest and the table's + 2%
  what=${unit[$number]:-gets}
  goal=${expected[$number]}
  low=${lowest[$number]:-$(awk -v goal="$goal" 'BEGIN { print 0.98 * goal }')}
  high=$(awk -v goal="$goal" 'BEGIN { print 1.02 * goal }')
  rate=$(grep -oE "[0-9]+\.[0-9] $what per 1,000 cycles" <<< "$line" | head -1 | cut -d' ' -f1)
  if [ -z "$rate" ]; then
    echo "FAIL rate case $number: no $what rate in its summary line"
    failed=1
  elif ! awk -v rate="$rate" -v low="$low" -v high="$high" 'BEGIN { exit !(rate >= low && rate <= high) }'; then
    echo "FAIL rate case $number: $rate $what per 1,000 cycles, expected $low to $high"
    failed=1
  fi
done

if [ $status -eq 124 ]; then
  echo "FAIL rate-check: the run took more than $run_limit s, see $out/run.log"
  failed=1
elif [ $status -ne 0 ]; then
  grep -m 3 'RATE BENCH FAIL\|%Error\|%Fatal' "$out/run.log"
  echo "FAIL rate-check: the bench ended with status $status, see $out/run.log"
  failed=1
elif ! grep -q '^RATE BENCH PASS$' "$out/run.log"; then
  echo "FAIL rate-check: the bench ended without RATE BENCH PASS, see $out/run.log"
  failed=1
fi

[ $failed -eq 0 ] || exit 1
echo "PASS rate-check"
