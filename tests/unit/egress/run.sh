#!/bin/sh
# ============================================================================
# run.sh : lint, read and simulate the egress unit
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_egress"
mkdir -p "$build"
cd "$root"

rtl="rtl/acs_pkg.sv rtl/acs_hold_buffer.sv models/fakeregfile_64x64.v"
rtl="$rtl $(echo rtl/acs_egress*.sv rtl/acs_seq*.sv)"

# lint
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module acs_egress $rtl

# read as synthesis does
TMPDIR=/tmp yosys -q -l "$build/read.log" \
  -p "read_slang $rtl; hierarchy -check -top acs_egress"

# simulation
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" --top-module egress_tb -o egress_tb \
  $rtl tests/unit/egress/egress_tb.sv > "$build/build.log"

for seed in ${SEEDS:-1 2 3}; do
  "$build/obj/egress_tb" +seed="$seed" +cycles="${CYCLES:-20000}"
done
