#!/usr/bin/env bash
# ============================================================================
# check_withdrawn_test.sh : withdrawn macro check on good and bad inputs
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
check=flow/check_withdrawn.sh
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

# Placed designs
expect 0 "clean DEF"                "$check" tests/cases/withdrawn_clean.def
expect 1 "DEF that places it"       "$check" tests/cases/withdrawn_bad.def

# Set-up folders
mkdir -p "$scratch/platform/lef" "$scratch/platform/lib"
cp tests/cases/withdrawn_clean.def "$scratch/platform/lef/cells.lef"
expect 0 "clean folder"             "$check" "$scratch/platform"

touch "$scratch/platform/lef/fakeregfile_128x64.lef"
expect 1 "empty view named after it" "$check" "$scratch/platform"
rm "$scratch/platform/lef/fakeregfile_128x64.lef"

gzip -c tests/cases/withdrawn_bad.def > "$scratch/platform/lib/macros.lib.gz"
expect 1 "compressed file naming it" "$check" "$scratch/platform"

printf 'not gzip data' > "$scratch/platform/lib/macros.lib.gz"
expect 2 "unreadable compressed file" "$check" "$scratch/platform"
rm "$scratch/platform/lib/macros.lib.gz"

# Hand-off views
mkdir -p "$scratch/views"
cp tests/cases/withdrawn_clean.def "$scratch/views/acs_port.def"
expect 0 "clean views folder"       "$check" "$scratch/views"

cp tests/cases/withdrawn_bad.lib "$scratch/views/acs_port.slow.lib"
expect 1 "Liberty view naming it"   "$check" "$scratch/views"
rm "$scratch/views/acs_port.slow.lib"

cp tests/cases/withdrawn_bad.lef "$scratch/views/acs_port.lef"
expect 1 "LEF view naming it"       "$check" "$scratch/views" tests/cases/withdrawn_clean.def
rm "$scratch/views/acs_port.lef"

printf '\x00\x16\x06\x06fakeregfile_128x64\x00\x00' > "$scratch/views/acs_port.gds"
expect 1 "GDS structure naming it"  "$check" "$scratch/views"
rm "$scratch/views/acs_port.gds"

mkdir -p "$scratch/empty"
expect 2 "empty views folder"       "$check" "$scratch/empty"

# Missing input
expect 2 "missing path"             "$check" "$scratch/absent.def"
expect 2 "no path"                  "$check"

echo "$passed passed, $failed failed"
(( failed == 0 ))
