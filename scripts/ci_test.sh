#!/usr/bin/env bash
# ============================================================================
# ci_test.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
misses=()
jobs=${CI_JOBS:-4}

# A step whose key stands in signoff/pending is a listed miss: its failure
# is reported but not counted. A listed step that passes fails, so that the
# row is removed.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local key=${name// /-}
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    if listed "$key"; then
      failed=$((failed + 1))
      failures+=("$name (passes, but $key is still listed in signoff/pending)")
      echo "-- $name: pass, but listed as a miss ($((SECONDS - start)) s)"
    else
      passed=$((passed + 1))
      echo "-- $name: pass ($((SECONDS - start)) s)"
    fi
  elif listed "$key"; then
    misses+=("$name")
    echo "-- $name: FAIL, listed in signoff/pending ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes on PASS, OPEN (every miss listed as pending) and
# PARTIAL (only some checks asked for); its exit code tells.
signoff_step() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" -j "$jobs" --out "$out" "$@"
}

# ---------------------------------------------------------------- set-up
step platform make platform

# ---------------------------------------------------------------- own tests
for test in tests/*_test.sh; do
  step "$(basename "$test" .sh)" "$test"
done

for bench in tests/unit/*/run.sh; do
  step "unit $(basename "$(dirname "$bench")")" "$bench"
done

step "bench checks on faulty inputs" make test-bench-faults

# ---------------------------------------------------------------- function
step "signoff acs_top function" \
  signoff_step signoff/acs_top.toml build/signoff/ci_top_function --only lock,design,bench
step "signoff acs_port function" \
  signoff_step signoff/acs_port.toml build/signoff/ci_port_function --only lock,design,bench

# ---------------------------------------------------------------- layout
step "layout acs_port" make layout-port
step "layout acs_top" make layout-top
step "withdrawn macro" flow/check_withdrawn.sh build/platform/asap7 \
  build/acs_port/5_place.def build/acs_top/5_place.def build/acs_port/1_synth.v build/acs_top/1_synth.v
step "floorplan targets" make check-floorplan
step "floorplan check on faulty layouts" make test-check-floorplan
step "scan shift" make scan-shift
step "scan shift on a broken chain" make test-scan-shift
step "unknowns after reset" make xcheck
step "unknowns after reset on a faulty netlist" make test-xcheck

# ---------------------------------------------------------------- early sign-off
step "signoff acs_port early" \
  signoff_step signoff/acs_port.toml build/signoff/ci_port_early --early build/acs_port/5_place.def
step "signoff acs_top early" \
  signoff_step signoff/acs_top.toml build/signoff/ci_top_early --early build/acs_top/5_place.def

# ---------------------------------------------------------------- routing
# A top that has not routed fails the steps that need it, without a second
# attempt at its routing.
top_routed() {
  if [[ ! -f build/acs_top/final.odb ]]; then
    echo "no routed database of acs_top"
    return 1
  fi
  make "$@"
}

step "route acs_port" make port-final
step "views acs_port" make port-views
step "route acs_top" make top-final
step "views acs_top" top_routed top-views

# ---------------------------------------------------------------- hand-off
# The placed designs were checked above; this call adds the routed designs,
# the routed netlists and every hand-off view of both levels.
step "withdrawn macro at hand-off" top_routed check-withdrawn

# ---------------------------------------------------------------- routed checks
# One step a level and class, so that a listed miss of one class hides no
# other. A level that has not routed fails every class, without a second
# attempt at its routing.
routed() {
  local level=$1 class=$2
  if [[ ! -f build/$level/final.odb ]]; then
    echo "no routed database of $level"
    return 1
  fi
  make -s "build/$level/reports/check_routed.txt" &&
    flow/routed_class.sh "build/$level/reports/check_routed.txt" "$class"
}

for level in acs_port acs_top; do
  for class in constraints setup hold electrical clocks drc nets supply macros vt; do
    step "routed $level $class" routed "$level" "$class"
  done
done
step "routed check on a faulty layout" make test-check-routed

step "flat timing" top_routed flat-timing
step "flat timing on a faulty input" top_routed test-flat-timing

# ---------------------------------------------------------------- equivalence
# Each level's last netlist, as far as its flow has gone.
step "equivalence of the last netlists" make equiv
step "equivalence on a faulty netlist" make test-equiv

# ---------------------------------------------------------------- summary
for name in "${misses[@]}"; do
  echo "listed miss: $name"
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed, ${#misses[@]} listed misses"
[ "$failed" -eq 0 ]
