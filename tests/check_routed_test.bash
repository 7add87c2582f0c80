#!/usr/bin/env bash
# ============================================================================
# check_routed_test.bash : the routed check fails on a faulty layout
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=${PORT_DIR:-$root/build/acs_port}
platform_dir=${PLATFORM_DIR:-$root/build/platform/asap7}
pnr_run=${PNR_RUN:?PNR_RUN is not set, run make test-check-routed}

for input in final.odb final.spef; do
  if [[ ! -f $build_dir/$input ]]; then
    echo "check_routed_test: FAIL, no $input in $build_dir (make port-final)"
    exit 1
  fi
done

# The check runs in a scratch folder that holds the routed partition, a
# router report with one violation and constraints with three faults of
# their own.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/reports"
ln -s "$build_dir/final.odb" "$scratch/final.odb"
ln -s "$build_dir/final.spef" "$scratch/final.spef"
cat > "$scratch/reports/route_drc.rpt" <<'EOF'
violation type: Short
	srcs: net:_000001_ net:_000002_
	bbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M3
EOF
cp "$root/constraints/acs_port.func.sdc" "$scratch/faulty.sdc"
cat >> "$scratch/faulty.sdc" <<'EOF'
set_false_path -to [get_ports no_such_port]
set_clock_uncertainty -setup 400 [get_clocks core_clk]
set_clock_uncertainty -hold 100 [get_clocks core_clk]
EOF

# ---------------------------------------------------------------- faulty layout
report=$scratch/report.txt
log=$scratch/check.log
status=0
env LEVEL=acs_port PLATFORM_DIR="$platform_dir" BUILD_DIR="$scratch" SDC="$scratch/faulty.sdc" \
  MODE=func CORNER=SS CHECK_EDIT="$root/tests/cases/check_routed_faults.tcl" CHECK_REPORT="$report" \
  $pnr_run "$root/flow/check_routed.tcl" > "$log" 2>&1 || status=$?

if [[ $status -eq 0 ]]; then
  echo "check_routed_test: FAIL, the check passed a faulty layout"
  exit 1
fi
if [[ ! -s $report ]]; then
  echo "check_routed_test: FAIL, the check stopped before its verdict"
  tail -n 20 "$log"
  exit 1
fi

# Each fault must be named, not only its class failed, since the design
# itself may already fail some of these classes.
# The 400 ps of setup uncertainty take setup at least 300 ps below zero,
# and the weak driver of the layout's faults adds its own delay to that.
for fault in "^FAIL  constraints  unmatched_func_SS .*no_such_port" \
             "^FAIL  constraints  unconstrained_func_SS " \
             "^FAIL  setup        slack_func_SS +WNS -[3-9][0-9][0-9]\." \
             "^FAIL  hold         slack_func_SS +WNS -" \
             "^FAIL  electrical   slew_func_SS +[1-9][0-9]* pins over" \
             "^FAIL  electrical   capacitance_func_SS +[1-9][0-9]* pins over" \
             "^FAIL  electrical   scan_enable_func_SS +[1-9][0-9]* pins over the slew limit" \
             "^FAIL  drc          router_func_SS +1 violations" \
             "^FAIL  nets         unrouted_func_SS +1 nets without wires" \
             "^FAIL  supply       pins_func_SS .*/VDD on nothing" \
             "^FAIL  macros       legal_func_SS .*outside the die" \
             "^FAIL  macros       count_func_SS +20 SRAMs" \
             "^FAIL  vt           slvt_func_SS "; do
  if ! grep -Eq "$fault" "$report"; then
    echo "check_routed_test: FAIL, no line matches '$fault'"
    cat "$report"
    exit 1
  fi
done

grep "^FAIL" "$report"

# ---------------------------------------------------------------- late partitions
# The top's last database, routed or not, against a partition whose own
# insertion delay is given as 400 ps, 180 ps more than it is in port-26.
top_dir=${TOP_DIR:-$root/build/acs_top}
views_dir=${PORT_VIEWS:-$build_dir/views}
stage=""
for candidate in final 8_route 7_groute 6_cts; do
  if [[ -f $top_dir/$candidate.odb ]]; then
    stage=$candidate
    break
  fi
done
if [[ -z $stage || ! -f $views_dir/acs_port.v ]]; then
  echo "check_routed_test: FAIL, no top after its clock tree in $top_dir, or no partition views (make top-cts)"
  exit 1
fi

mkdir -p "$scratch/partition/reports"
echo "port_register_mean_ps 400.0" > "$scratch/partition/reports/insertion_SS.txt"
report=$scratch/top_report.txt
status=0
env LEVEL=acs_top PLATFORM_DIR="$platform_dir" BUILD_DIR="$top_dir" PARTITION_DIR="$views_dir" \
  PARTITION_BUILD="$scratch/partition" SDC="$root/constraints/acs_top.func.sdc" MODE=func CORNER=SS \
  STAGE=$stage CHECK_REPORT="$report" \
  $pnr_run "$root/flow/check_routed.tcl" > "$scratch/top.log" 2>&1 || status=$?

fault="^FAIL  clocks       balance_func_SS .*worst [1-9][0-9]{2,}\."
if [[ $status -eq 0 ]] || ! grep -Eq "$fault" "$report"; then
  echo "check_routed_test: FAIL, no line matches '$fault' on the top's $stage database"
  tail -n 20 "$scratch/top.log"
  exit 1
fi
grep -E "$fault" "$report"
echo "check_routed_test: PASS, the check failed on all fourteen faults"
