#!/usr/bin/env bash
# Steps of continuous integration; each runs even when an earlier one failed,
# unless it needs what that one builds.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
}

built() {
  [ -s "$1" ]
}

# kit and self-tests of the project's own checks
step kit make kit
step model-test make model-test
step withdrawn-selftest make check-withdrawn-bad
step feed-points make feed-points
step feed-points-selftest make feed-points-bad
step reset-x make reset-x
step reset-x-selftest make reset-x-selftest

# testbench through the sign-off command, both levels
step function-engine make signoff-function-ssd_engine THREADS="$threads"
step function-top make signoff-function-ssd_top THREADS="$threads"

# engine layout as far as it goes, then its early sign-off and own checks
step engine-layout make ci-engine-layout THREADS="$threads"
step engine-early make signoff-early-ssd_engine THREADS="$threads"
step engine-floorplan make check-floorplan-engine
step engine-layout-signoff make ci-engine-layout-signoff THREADS="$threads"
step engine-equiv make equiv-engine THREADS="$threads"

# top layout likewise
step top-layout make ci-top-layout THREADS="$threads"
step top-early make signoff-early-ssd_top THREADS="$threads"
step top-floorplan make check-floorplan-top
step floorplan-selftest make check-floorplan-selftest
step top-layout-signoff make ci-top-layout-signoff THREADS="$threads"
step top-equiv make equiv-top THREADS="$threads"

# flat timing of the die across the engine boundary, both modes and corners, and its bad inputs
step flat-timing make flat-timing
step flat-timing-selftest make flat-timing-bad
step flat-balance-selftest make flat-timing-balance-bad

# scan chains of each level and of the whole die
step scan-shift-engine make scan-shift-engine
step scan-shift-top make scan-shift-top
step scan-shift-die make scan-shift-die
step scan-shift-selftest make scan-shift-selftest

# withdrawn shape in every netlist, LEF list and GDS built, Vt mix, and the hand-off set, which
# is checked for the withdrawn shape as handed over
step withdrawn make check-withdrawn
step vt-mix make vt-mix
step handoff make handoff THREADS="$threads"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
