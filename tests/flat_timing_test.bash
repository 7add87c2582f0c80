#!/usr/bin/env bash
# ============================================================================
# flat_timing_test.bash : flat timing fails on late wires and a lost input
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
pnr_run=${PNR_RUN:?PNR_RUN is not set, run make test-flat-timing}
for name in PLATFORM_DIR TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF; do
  if [[ -z ${!name:-} || ! -e ${!name} ]]; then
    echo "flat_timing_test: FAIL, $name is not set or missing (make test-flat-timing)"
    exit 1
  fi
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# ---------------------------------------------------------------- late wires
status=0
env MODE=func CORNER=SS SDC="$root/constraints/acs_top.func.sdc" OUT_DIR="$scratch/faulty" \
  CHECK_EDIT="$root/tests/cases/flat_timing_faults.tcl" \
  $pnr_run "$root/flow/flat_timing.tcl" > "$scratch/faulty.log" 2>&1 || status=$?

if [[ $status -eq 0 ]]; then
  echo "flat_timing_test: FAIL, flat timing passed with late wires"
  exit 1
fi
summary=$scratch/faulty/summary.txt
if [[ ! -s $summary ]]; then
  echo "flat_timing_test: FAIL, flat timing stopped before its verdict"
  tail -n 20 "$scratch/faulty.log"
  exit 1
fi

# Each late wire must give the worst end of its check, deep inside its
# partition instance, which a timing view would not show.
for fault in "setup:^FAIL  setup func  SS  WNS -[1-9][0-9]{3}\\.:u_port2/" \
             "hold:^FAIL  hold  func  SS  WNS -[1-9][0-9][0-9]\\.:u_port4/"; do
  IFS=: read -r check line instance <<< "$fault"
  if ! grep -Eq "$line" "$summary"; then
    echo "flat_timing_test: FAIL, no line matches '$line'"
    cat "$summary"
    exit 1
  fi
  worst=$(grep -m 1 "VIOLATED" "$scratch/faulty/${check}_ends.txt" || true)
  if [[ $worst != $instance* ]]; then
    echo "flat_timing_test: FAIL, the worst $check end is not in $instance: $worst"
    exit 1
  fi
  echo "worst $check end: $worst"
done
cat "$summary"

# ---------------------------------------------------------------- lost input
status=0
env MODE=func CORNER=SS SDC="$root/constraints/acs_top.func.sdc" OUT_DIR="$scratch/lost" \
  PARTITION_SPEF="$scratch/none.spef" \
  $pnr_run "$root/flow/flat_timing.tcl" > "$scratch/lost.log" 2>&1 || status=$?
if [[ $status -eq 0 ]] || ! grep -q "PARTITION_SPEF .* is missing or empty" "$scratch/lost.log"; then
  echo "flat_timing_test: FAIL, flat timing ran without the partition's parasitics"
  tail -n 5 "$scratch/lost.log"
  exit 1
fi

echo "flat_timing_test: PASS, flat timing failed on both late wires and on a lost input"
