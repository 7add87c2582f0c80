#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the acs_top smoke testbench
# ============================================================================
# Extra arguments go to the simulation, for example +reset_ps=30000.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_top"
mkdir -p "$build"

# ---------------------------------------------------------------- sources
rtl=(
  acs_pkg.sv
  acs_sync.sv
  acs_reset_sync.sv
  acs_req_queue.sv
  acs_alloc_credit.sv
  acs_alloc_busy.sv
  acs_alloc.sv
  acs_alloc_array.sv
  acs_xbar_out.sv
  acs_xbar.sv
  acs_ret_credit.sv
  acs_ret.sv
  acs_ret_bus.sv
  acs_ret_fence.sv
  acs_up.sv
  acs_top_status.sv
  acs_pass.sv
  acs_async_fifo.sv
  acs_ring_head.sv
  acs_reset_ctl.sv
  acs_top.sv
)
files=()
for f in "${rtl[@]}"; do
  files+=("$root/rtl/$f")
done
files+=("$root/tests/unit/top/tb_pkg.sv" "$root/tests/unit/top/acs_port_model.sv" "$root/tests/unit/top/tb_acs_top.sv")

# ---------------------------------------------------------------- build
verilator --binary --timing --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_acs_top \
  -Mdir "$build/obj" \
  -j 2 \
  "${files[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# ---------------------------------------------------------------- run
"$build/obj/Vtb_acs_top" "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "simulation exited with status $status"
  exit "$status"
fi
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
