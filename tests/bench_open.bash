#!/usr/bin/env bash
# ============================================================================
# bench_open.bash : bench cases kept out of the runs until fixed
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# SIM_GATES from tools.mk ends in the option that takes the top module.
if [[ -z ${SIM_GATES:-} ]]; then
  echo "SIM_GATES is not set, run the cases through make bench-open"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl="rtl/acs_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/acs_pkg.sv$') $(ls models/*.v)"

passed=0
failed=0

# run LABEL PLUSARGS...
run() {
  local label=$1
  shift
  # shellcheck disable=SC2086
  $SIM_GATES acs_tb -Itb $rtl tb/acs_ref_model.sv tb/acs_tb.sv "$@" +period_ns=0.7407 > "$scratch/log" 2>&1
  local last
  last=$(grep -av '^- ' "$scratch/log" | tail -n 1)
  if [[ $last == "BENCH PASS" ]]; then
    echo "ok    $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label: $last"
    grep -a '^ERROR' "$scratch/log" | head -n 3 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# A ring clock nearly as fast as the core clock: four ring periods of reset
# end before the ring head's handshake has held both sides.
run "resets of four ring periods with a 0.75 ns ring clock" +test=ring_clocks +ring_ns=0.75 +seed=3

echo "$passed passed, $failed failed"
(( failed == 0 ))
