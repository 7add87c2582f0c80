#!/usr/bin/env bash
# ============================================================================
# ir_budget_test.sh : rail budget script on good and bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
check=scripts/ir_budget.py
cases=tests/cases
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

expect() {
  local want=$1 label=$2
  shift 2
  "$@" > "$scratch/log" 2>&1
  local got=$?
  if (( got == want )); then
    echo "ok    $label (exit $got)"
    passed=$((passed + 1))
  else
    echo "FAIL  $label: exit $got, expected $want"
    sed 's/^/      /' "$scratch/log"
    failed=$((failed + 1))
  fi
}

# A row of the last run's table, matched as a pattern.
expect_row() {
  local label=$1 pattern=$2
  if grep -Eq "$pattern" "$scratch/log"; then
    echo "ok    $label"
    passed=$((passed + 1))
  else
    echo "FAIL  $label: no row matching '$pattern'"
    sed 's/^/      /' "$scratch/log"
    failed=$((failed + 1))
  fi
}

# Hand-made sign-off folders in tests/cases: the top's VSS drop of 1.81%
# brings the sum to exactly 2.5%, and 1.8211% in signoff_top_over to 2.5111%.
expect 0 "sums within the budget"   "$check" $cases/signoff_port $cases/signoff_top
expect_row "VSS at the limit passes" '^VSS +0\.6900 +1\.8100 +2\.5000 +2\.5 +PASS$'

expect 1 "VSS sum over the budget"  "$check" $cases/signoff_port $cases/signoff_top_over
expect_row "VDD still passes"       '^VDD +0\.6500 +1\.3600 +2\.0100 +2\.5 +PASS$'
expect_row "VSS fails"              '^VSS +0\.6900 +1\.8211 +2\.5111 +2\.5 +FAIL$'

# Missing inputs
expect 2 "missing folder"           "$check" $cases/signoff_port "$scratch/absent"
expect 2 "run without the ir check" "$check" $cases/signoff_port_partial $cases/signoff_top
expect 2 "levels swapped"           "$check" $cases/signoff_top $cases/signoff_port
expect 2 "one folder only"          "$check" $cases/signoff_port

# Unreadable inputs, made from the good ones
mkdir -p "$scratch/no_vss" "$scratch/no_figure" "$scratch/broken"
sed '/"drop\/VSS"/d; s/4.55 mV at sram_clkbuf_3 (137.376, 162.27)"},/4.55 mV at sram_clkbuf_3 (137.376, 162.27)"}/' \
  $cases/signoff_port/report.json > "$scratch/no_vss/report.json"
expect 2 "no VSS item"              "$check" "$scratch/no_vss" $cases/signoff_top

sed 's/"text": "0.69 % (at most 0.7)/"text": "n\/a (at most 0.7)/' \
  $cases/signoff_port/report.json > "$scratch/no_figure/report.json"
expect 2 "drop without a figure"    "$check" "$scratch/no_figure" $cases/signoff_top

head -c 200 $cases/signoff_port/report.json > "$scratch/broken/report.json"
expect 2 "truncated report"         "$check" "$scratch/broken" $cases/signoff_top

echo "$passed passed, $failed failed"
(( failed == 0 ))
