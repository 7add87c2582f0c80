#!/usr/bin/env bash
# ============================================================================
# routed_class.sh : verdict of the routed check, whole or one class
# ============================================================================
set -uo pipefail

if (( $# < 1 || $# > 2 )); then
  echo "usage: $0 REPORT [CLASS]" >&2
  exit 2
fi
report=$1
class=${2:-}

if [[ ! -f $report ]]; then
  echo "routed_class: no $report, the routed check has not run"
  exit 1
fi

# Every session, one a mode and corner, must have reached its verdict.
sessions=4
verdicts=$(grep -c "^check_routed: " "$report")
if (( verdicts != sessions )); then
  echo "routed_class: $report holds $verdicts verdicts, not $sessions"
  exit 1
fi

if [[ -z $class ]]; then
  lines=$(grep -E "^(PASS|FAIL) " "$report")
  class=all
else
  lines=$(grep -E "^(PASS|FAIL)  $class " "$report")
fi
if [[ -z $lines ]]; then
  echo "routed_class: $report has no $class items"
  exit 1
fi
echo "$lines"

if grep -q "^FAIL" <<< "$lines"; then
  echo "routed_class: FAIL, $class"
  exit 1
fi
echo "routed_class: PASS, $class"
