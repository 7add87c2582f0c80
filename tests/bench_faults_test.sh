#!/usr/bin/env bash
# ============================================================================
# bench_faults_test.sh : the bench's return-lane checks on bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
bench=build/tb/obj/acs_tb
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

if ! tb/run.sh --build-only > "$scratch/build.log" 2>&1; then
  cat "$scratch/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# expect VERDICT MESSAGE LABEL PLUSARGS...
expect() {
  local verdict=$1 message=$2 label=$3
  shift 3
  "$bench" "$@" +ring_ns=0.9 +period_ns=0.7407 > "$scratch/log" 2>&1
  local last
  last=$(grep -v '^- ' "$scratch/log" | tail -n 1)
  if [[ $last == "$verdict"* ]] && grep -qF -- "$message" "$scratch/log"; then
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

echo "$passed passed, $failed failed"
(( failed == 0 ))
