#!/usr/bin/env python3
# ============================================================================
# sram_power.py : each SRAM's sign-off power against its floor
# ============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

CHECK = "sram_power"
TWO_PORT = "fakeregfile_64x64"
TWO_PORT_FLOOR_MW = 1.8
SINGLE_PORT_PREFIX = "fakeram"
SINGLE_PORT_FLOOR_MW = 1.2
COLUMNS = ("instance", "cell", "total_w")


def error(message):
    print(f"{CHECK}: ERROR, {message}", file=sys.stderr)
    sys.exit(2)


# Any other register file, such as the withdrawn 128x64, has no floor and
# stops the check rather than pass unjudged.
def floor_of(cell):
    if cell == TWO_PORT:
        return TWO_PORT_FLOOR_MW
    if cell.startswith(SINGLE_PORT_PREFIX):
        return SINGLE_PORT_FLOOR_MW
    if cell.startswith("fakeregfile"):
        error(f"no power floor for the macro {cell}")
    return None


# ---------------------------------------------------------------- inputs
# The power check must have reached its total, so that the instance table
# beside it is whole.
def read_design(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as cause:
        error(f"cannot read {path}: {cause.strerror}")
    except (json.JSONDecodeError, UnicodeDecodeError) as cause:
        error(f"{path} is not a sign-off report: {cause}")
    checks = report.get("checks") if isinstance(report, dict) else None
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict) or not isinstance(power.get("items"), list):
        error(f"{path} holds no power check")
    if not any(isinstance(item, dict) and item.get("name") == "total" for item in power["items"]):
        error(f"the power check in {path} gives no total")
    design = report.get("top")
    if not isinstance(design, str) or not design:
        error(f"{path} names no design")
    return design


# The table leaves out power.macro_mw, which sign-off adds to the level's
# macro power figure alone, so each row is the macro's Liberty power.
def read_srams(folder):
    path = Path(folder) / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as cause:
        error(f"cannot read {path}: {cause.strerror}")
    except UnicodeDecodeError as cause:
        error(f"cannot read {path}: {cause}")
    if not lines:
        error(f"{path} is empty")

    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        error(f"{path} has no column {', '.join(missing)}")
    name_at, cell_at, total_at = (header.index(column) for column in COLUMNS)

    srams = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            error(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        floor = floor_of(fields[cell_at])
        if floor is None:
            continue
        try:
            power_mw = round(float(fields[total_at]) * 1000.0, 6)
        except ValueError:
            power_mw = math.nan
        if not math.isfinite(power_mw):
            error(f"{path} line {number} gives no power: {fields[total_at]!r}")
        srams.append((fields[name_at], fields[cell_at], power_mw, floor))
    return sorted(srams)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(
        description="Lists each SRAM's power in a level's sign-off power run and fails where "
        f"one is below {TWO_PORT_FLOOR_MW} mW ({TWO_PORT}) or {SINGLE_PORT_FLOOR_MW} mW "
        f"({SINGLE_PORT_PREFIX}*).")
    parser.add_argument("folders", nargs="+", metavar="folder", help="sign-off folder of a level")
    args = parser.parse_args()

    levels = [(folder, read_design(folder), read_srams(folder)) for folder in args.folders]
    total = sum(len(srams) for _, _, srams in levels)
    if total == 0:
        error(f"no SRAM instance in {', '.join(args.folders)}")

    width = max([len("Instance")] + [len(name) for _, _, srams in levels for name, *_ in srams])
    below = 0
    for folder, design, srams in levels:
        print(f"{design} ({folder}): {len(srams)} SRAMs")
        if not srams:
            print()
            continue
        print(f"{'Instance':<{width}}  {'Macro':<17}  {'mW':>7}  {'Floor':>5}  Result")
        for name, cell, power_mw, floor in srams:
            result = "PASS" if power_mw >= floor else "FAIL"
            below += result == "FAIL"
            print(f"{name:<{width}}  {cell:<17}  {power_mw:>7.3f}  {floor:>5.1f}  {result}")
        print()

    print(f"{total} SRAMs, {total - below} at or above their floor, {below} below")
    if below:
        print(f"{CHECK}: FAIL, {below} SRAMs below their power floor")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
