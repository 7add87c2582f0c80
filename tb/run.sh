#!/bin/sh
# ============================================================================
# run.sh : build the acs_top testbench and run every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/tb
period_ns=0.7407
mkdir -p "$build"

rtl="rtl/acs_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/acs_pkg.sv$') $(ls models/*.v)"

if ! verilator --binary --timing -Wno-fatal -j 3 --top-module acs_tb -Itb \
       -Mdir "$build/obj" -o acs_tb \
       $rtl tb/acs_ref_model.sv tb/acs_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# One line a run; the same plusargs are listed for sign-off.
runs='+test=workload+notice_lead+readback+hold_fill+congest+returns+reprogram+core_reset+epoch_wrap+malformed+bank_clash+redirect_64+redirect_200+redirect_all+returns_ooo+fence_edge+fence_stall+up_credits+boundary_edge+fence_depart+stream_order+hold_phase+table_bits+stream_credits+return_headers+bypass_fallback+fence_own_egress+fence_flow +ring_ns=0.9
+test=ring_reset+resets +ring_ns=10 +seed=7 +verilator+rand+reset+2
+test=ring_clocks +ring_ns=1.4815 +seed=4 +verilator+rand+reset+2
+test=ring_clocks +ring_ns=25 +seed=5 +verilator+rand+reset+2'

# Logs are named by run, since run A's plusargs are longer than a file name
# may be.
passed=0
failed=0
index=0
total_start=$(date +%s.%N)
while IFS= read -r args; do
  index=$((index + 1))
  log="$build/run_$(echo "$index" | tr 1-9 A-I).log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/acs_tb" $args +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-60s %6.1f s  %s\n' "$args" "$seconds" "$last"
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done <<EOF
$runs
EOF
total=$(echo "$(date +%s.%N) - $total_start" | bc)
echo "simulation time ${total} s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
