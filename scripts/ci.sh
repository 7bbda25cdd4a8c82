#!/usr/bin/env bash
# Every check of a landing, one line each, then the count of passes and failures.
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# check NAME, command: runs in the background, records the exit status
check() {
  local name=$1
  shift
  (
    start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "$out/$name.status"
  ) &
}

# FUNCTION
# The testbench, coverage and mutants need only the sources, so they run
# beside the layout.
make --no-print-directory platform > "$out/platform.log" 2>&1 || { tail -20 "$out/platform.log"; exit 1; }
check function signoff run signoff/newquay_bin.toml --only lock,design,bench,coverage,mutants --out "$out/function"
check model make --no-print-directory test-model
check xstate make --no-print-directory check-xstate
check probe make --no-print-directory check-park-probe

# Sign-off runs the bench at the built lane count, so the rates are also
# measured at the other accepted counts
check lanes make --no-print-directory bench-lanes LANES="3 4 5" TESTS="workload row_burst direct_writeback"

# LAYOUT
# Synthesis, floorplan, placement, clock tree and routing at full size, the
# routed hold repair and the final stage, then what holds the routed design
# to its targets. Where the
# flow stops short of routing, the later checks take the placed design and
# the route check fails.
check flow make --no-print-directory ci-flow NUM_CORES="$cores"
wait

layout_def=build/flow/3_place.def
layout_db=build/flow/results/asap7/newquay_bin/base/3_place.odb
if [ -f build/flow/5_route.def ]; then
  layout_def=build/flow/5_route.def
  layout_db=build/flow/results/asap7/newquay_bin/base/5_route.odb
fi

if [ "$(cut -d' ' -f1 "$out/flow.status")" = 0 ]; then
  check route make --no-print-directory -k check-route
  check early signoff run signoff/newquay_bin.toml --early "$layout_def" --out "$out/early"
  check equiv make --no-print-directory equiv
  check vt make --no-print-directory check-vt FINAL_DEF="$layout_def"
  check layers make --no-print-directory check-layers FINAL_DEF="$layout_def"
  check scan make --no-print-directory check-scan SCAN_LAYOUT="$PWD/$layout_db"
fi

# SELF-TESTS
# Each of the project's own checks must fail on its bad input.
check selftest make --no-print-directory check-selftest check-floorplan-test check-scan-selftest \
  check-route-selftest
wait
check equiv-selftest make --no-print-directory equiv-selftest eco-equiv-selftest
wait

# SUMMARY
passed=0
failed=0
for name in function model xstate probe lanes flow route early equiv vt layers scan selftest equiv-selftest; do
  if [ ! -f "$out/$name.status" ]; then
    echo "FAIL $name (not run)"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "$out/$name.status"
  if [ "$status" = 0 ]; then
    echo "PASS $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($seconds s), last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
grep -hE '^(PASS|FAIL|SIGNOFF) ' "$out/function.log" "$out/early.log" 2>/dev/null | sed 's/^/  signoff: /'
grep -hE '^(PASS|FAIL|INFO) ' "$out/route.log" 2>/dev/null | sed 's/^/  route: /'

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
