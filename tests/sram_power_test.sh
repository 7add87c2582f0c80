#!/usr/bin/env bash
# ============================================================================
# sram_power_test.sh : SRAM power script on good and bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
check=scripts/sram_power.py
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

# Hand-made power tables in tests/cases. In signoff_port the single-port
# u_search.u_level6.u_ram stands exactly at 1.2 mW. In signoff_port_low the
# two-port macro draws 1.6 mW, over the single-port floor but under its own,
# and u_search.u_level6.u_ram 1.1 mW.
expect 0 "every SRAM at its floor"     "$check" $cases/signoff_port $cases/signoff_top
expect_row "two-port at 1.85 mW"       'u_rf +fakeregfile_64x64 +1\.850 +1\.8 +PASS$'
expect_row "single-port at the floor"  'level6\.u_ram +fakeram_32x46 +1\.200 +1\.2 +PASS$'
expect_row "count"                     '^3 SRAMs, 3 at or above their floor, 0 below$'

expect 1 "two SRAMs below their floor" "$check" $cases/signoff_port_low
expect_row "two-port at 1.6 mW"        'u_rf +fakeregfile_64x64 +1\.600 +1\.8 +FAIL$'
expect_row "single-port at 1.1 mW"     'level6\.u_ram +fakeram_32x46 +1\.100 +1\.2 +FAIL$'
expect_row "other single-port"         'policy\.u_ram +fakeram_256x64 +3\.771 +1\.2 +PASS$'
expect_row "count below"               '^3 SRAMs, 1 at or above their floor, 2 below$'

# Missing inputs
expect 2 "missing folder"              "$check" "$scratch/absent"
expect 2 "run without the power check" "$check" $cases/signoff_port_partial
expect 2 "no power table"              "$check" $cases/signoff_top_over
expect 2 "no SRAM at any level"        "$check" $cases/signoff_top

# Unreadable inputs, made from the good ones
table() {
  mkdir -p "$scratch/$1/power"
  cp $cases/signoff_port/report.json "$scratch/$1/"
}

table withdrawn
sed 's/fakeregfile_64x64/fakeregfile_128x64/' $cases/signoff_port/power/instances.tsv \
  > "$scratch/withdrawn/power/instances.tsv"
expect 2 "macro without a floor"       "$check" "$scratch/withdrawn"

table no_power
sed '/level6/s/0.0012$/nan/' $cases/signoff_port/power/instances.tsv \
  > "$scratch/no_power/power/instances.tsv"
expect 2 "power not a number"          "$check" "$scratch/no_power"

table short_row
sed '/policy/s/\t0.003771$//' $cases/signoff_port/power/instances.tsv \
  > "$scratch/short_row/power/instances.tsv"
expect 2 "row without its power"       "$check" "$scratch/short_row"

table no_column
sed '1s/total_w/sum_w/' $cases/signoff_port/power/instances.tsv \
  > "$scratch/no_column/power/instances.tsv"
expect 2 "table without total_w"       "$check" "$scratch/no_column"

table empty
: > "$scratch/empty/power/instances.tsv"
expect 2 "empty table"                 "$check" "$scratch/empty"

echo "$passed passed, $failed failed"
(( failed == 0 ))
