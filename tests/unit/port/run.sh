#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the partition smoke testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit_port
seed=${SEED:-1}

# Modules are found by file name in rtl/ and models/. ACS_EGRESS may name a
# stand-in for the egress, which then takes the place of rtl/acs_egress.sv.
mkdir -p "$build"

verilator --binary --timing -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  -y rtl -y models +libext+.sv+.v \
  --top-module tb_acs_port \
  -Mdir "$build/obj" -o tb_acs_port \
  rtl/acs_pkg.sv \
  ${ACS_EGRESS:-} \
  rtl/acs_port.sv \
  tests/unit/port/tb_acs_port.sv \
  > "$build/verilate.log" 2>&1 || { tail -n 40 "$build/verilate.log"; exit 1; }

"$build/obj/tb_acs_port" +seed="$seed" | tee "$build/run.log"
grep -q "^tb_acs_port: [0-9]* passed, 0 failed" "$build/run.log"
