#!/usr/bin/env bash
# ============================================================================
# root_outputs_test.sh : root-port outputs of the partition's netlist
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
check=tests/root_outputs.py
cases=tests/cases/root_outputs_cases.v
netlist=build/acs_port/1_synth.v
library=build/platform/asap7/lib/NLDM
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

# ---------------------------------------------------------------- libraries
# The cells of synthesis at the slow corner, then the macros
liberty=()
for flavour in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    liberty+=("$library"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
  done
done
for macro in fakeregfile_64x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64 fakeram_256x64; do
  liberty+=("$library/$macro.lib")
done

# ---------------------------------------------------------------- fault cases
expect 0 "flops, one inverter, scan flop, assign" "$check" --netlist "$cases" --top good --liberty "${liberty[@]}"
expect 1 "select after the register" "$check" --netlist "$cases" --top select_after --liberty "${liberty[@]}"
expect 1 "two inverters"             "$check" --netlist "$cases" --top two_inverters --liberty "${liberty[@]}"
expect 1 "buffer after the register" "$check" --netlist "$cases" --top buffer_after --liberty "${liberty[@]}"
expect 1 "inverter from an input"    "$check" --netlist "$cases" --top from_input --liberty "${liberty[@]}"
expect 1 "latch at the pin"          "$check" --netlist "$cases" --top latch_at_pin --liberty "${liberty[@]}"
expect 1 "undriven and double bits"  "$check" --netlist "$cases" --top bad_drivers --liberty "${liberty[@]}"
expect 1 "port missing"              "$check" --netlist "$cases" --top port_missing --liberty "${liberty[@]}"
expect 1 "cell of no library"        "$check" --netlist "$cases" --top unknown_cell --liberty "${liberty[@]}"
expect 1 "unread statement"          "$check" --netlist "$cases" --top unread --liberty "${liberty[@]}"
expect 1 "module missing"            "$check" --netlist "$cases" --top acs_port --liberty "${liberty[@]}"
expect 1 "netlist missing"           "$check" --netlist "$scratch/absent.v" --liberty "${liberty[@]}"
expect 1 "library missing"           "$check" --netlist "$cases" --top good --liberty "$scratch/absent.lib"

# ---------------------------------------------------------------- partition
# Synthesis runs first where its netlist is missing or stale; the check
# fails if no netlist comes of it.
expect 0 "synthesis of acs_port" make -s synth-port
if [[ -f $netlist ]]; then
  expect 0 "netlist of acs_port" "$check" --netlist "$netlist" --liberty "${liberty[@]}"
  cat "$scratch/log"
else
  echo "FAIL  no netlist $netlist"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
