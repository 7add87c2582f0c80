#!/usr/bin/env python3
# ============================================================================
# ir_budget.py : static drop of both levels against the rail budget
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHECK = "ir_budget"
RAILS = ("VDD", "VSS")
RAIL_LIMIT_PCT = 2.5
LEVELS = (("partition", "acs_port"), ("top", "acs_top"))

# An item's text begins with the worst drop in percent of the supply, as in
# "0.805 % (at most 0.7), 5.63 mV at ...".
DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def error(message):
    print(f"{CHECK}: ERROR, {message}", file=sys.stderr)
    sys.exit(2)


# ---------------------------------------------------------------- reports
def read_report(folder, design):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as cause:
        error(f"cannot read {path}: {cause.strerror}")
    except (json.JSONDecodeError, UnicodeDecodeError) as cause:
        error(f"{path} is not a sign-off report: {cause}")
    if not isinstance(report, dict):
        error(f"{path} is not a sign-off report")
    if report.get("top") != design:
        error(f"{path} is a run of {report.get('top')!r}, not of {design}")
    return path, report


def rail_drops(path, report):
    checks = report.get("checks")
    ir = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        error(f"{path} holds no ir check")
    items = {item.get("name"): item for item in ir["items"] if isinstance(item, dict)}

    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            error(f"{path} has no drop/{rail} item in its ir check")
        match = DROP_TEXT.match(str(item.get("text", "")))
        if not match:
            error(f"cannot read the drop on {rail} in {path}: {item.get('text')!r}")
        drops[rail] = float(match.group(1))
    return drops


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(
        description="Adds the partition's and the top's worst static drop on each rail "
        f"and fails where the sum is above {RAIL_LIMIT_PCT}% of the supply.")
    parser.add_argument("partition", help="sign-off folder of the partition")
    parser.add_argument("top", help="sign-off folder of the top")
    args = parser.parse_args()

    drops = {}
    paths = {}
    for (level, design), folder in zip(LEVELS, (args.partition, args.top)):
        path, report = read_report(folder, design)
        drops[level] = rail_drops(path, report)
        paths[level] = path

    for level, design in LEVELS:
        print(f"{level:<10} {design:<9} {paths[level]}")
    print()

    # The items give at most five decimals, so the sum is rounded to six
    # before the comparison to keep float error off the limit.
    print(f"{'Rail':<5} {'Partition %':>11} {'Top %':>7} {'Sum %':>7} {'Limit %':>8}  Result")
    over = []
    for rail in RAILS:
        partition = drops["partition"][rail]
        top = drops["top"][rail]
        total = round(partition + top, 6)
        result = "PASS" if total <= RAIL_LIMIT_PCT else "FAIL"
        if result == "FAIL":
            over.append(f"{rail} {total:.4f}%")
        print(f"{rail:<5} {partition:>11.4f} {top:>7.4f} {total:>7.4f} {RAIL_LIMIT_PCT:>8.1f}  {result}")
    print()

    if over:
        print(f"{CHECK}: FAIL, drop over {RAIL_LIMIT_PCT}% of the supply on {', '.join(over)}")
        return 1
    print(f"{CHECK}: PASS, both rails within {RAIL_LIMIT_PCT}% of the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
