#!/usr/bin/env bash
# ============================================================================
# check_floorplan_test.bash : the floorplan check fails on a faulty layout
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${PORT_DIR:-$root/build/acs_port}
platform_dir=${PLATFORM_DIR:-$root/build/platform/asap7}
pnr_run=${PNR_RUN:?PNR_RUN is not set, run make test-check-floorplan}

if [[ ! -f $build_dir/5_place.odb || ! -f $build_dir/4_scan.def ]]; then
  echo "check_floorplan_test: FAIL, no placed partition in $build_dir (make port-place)"
  exit 1
fi

report=$(mktemp)
log=$(mktemp)
trap 'rm -f "$report" "$log"' EXIT

# ---------------------------------------------------------------- faulty layout
status=0
env LEVEL=acs_port PLATFORM_DIR="$platform_dir" BUILD_DIR="$build_dir" \
  CHECK_EDIT="$root/tests/cases/check_floorplan_faults.tcl" CHECK_REPORT="$report" \
  $pnr_run "$root/flow/check_floorplan.tcl" > "$log" 2>&1 || status=$?

if [[ $status -eq 0 ]]; then
  echo "check_floorplan_test: FAIL, the check passed a faulty layout"
  exit 1
fi

# Each fault must be named, not only its check failed, since the design
# itself may already fail one of these checks.
for fault in "^FAIL  macro_orient .*g_lane.*R0, wanted MY" \
             "^FAIL  pin_edges .*rp_rx_valid on south" \
             "^FAIL  scan_chains .*chain 3 ends at"; do
  if ! grep -q "$fault" "$report"; then
    echo "check_floorplan_test: FAIL, no line matches '$fault'"
    tail -n 20 "$log"
    exit 1
  fi
done

grep "^FAIL" "$report"
echo "check_floorplan_test: PASS, the check failed on all three faults"
