#!/usr/bin/env bash
# ============================================================================
# bench_faults_test.bash : the bench's own checks on bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# SIM_GATES from tools.mk ends in the option that takes the top module.
if [[ -z ${SIM_GATES:-} ]]; then
  echo "SIM_GATES is not set, run the test through make test-bench-faults"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl="rtl/acs_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/acs_pkg.sv$') $(ls models/*.v)"

passed=0
failed=0

# expect VERDICT MESSAGE LABEL PLUSARGS...
expect() {
  local verdict=$1 message=$2 label=$3
  shift 3
  # shellcheck disable=SC2086
  $SIM_GATES acs_tb -Itb $rtl tb/acs_ref_model.sv tb/acs_tb.sv "$@" +ring_ns=0.9 +period_ns=0.7407 \
    > "$scratch/log" 2>&1
  local last
  last=$(grep -av '^- ' "$scratch/log" | tail -n 1)
  if [[ $last == "$verdict"* ]] && grep -aqF -- "$message" "$scratch/log"; then
    echo "ok    $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label: last line '$last', expected $verdict with '$message'"
    tail -n 20 "$scratch/log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

expect "BENCH PASS" "program returns_ooo" "returns out of order, good host bridge" \
  +test=returns_ooo
expect "BENCH FAIL" "hb_ret_: a gap inside a return item" "host bridge pausing inside an item" \
  +test=returns_ooo +fault=ret_gap
expect "BENCH FAIL" "redirect_all: egress 5 delivered" "root port taking nine beats in ten" \
  +test=redirect_all +fault=tx_slow
expect "BENCH FAIL" "pass-through latency 3 to 3 cycles" "pass-through output seen a cycle late" \
  +test=ring_clocks +ring_ns=1.4815 +fault=pt_slow
expect "BENCH FAIL" "fence_edge: fence_done while" "host bridge sending the fence ahead of a write" \
  +test=fence_edge +fault=fence_first
expect "BENCH FAIL" "was not taken in the first ring cycle after it" "frame offered late after a reset" \
  +test=ring_reset +steps=3 +fault=late_access

echo "$passed passed, $failed failed"
(( failed == 0 ))
