#!/usr/bin/env python3
# ============================================================================
# equiv.py : netlist copies and verdicts for the equivalence checks
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# Keep the tests folder free of byte code.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gates import fail as fail_check  # noqa: E402
from gates import read_text  # noqa: E402

CHECK = "equiv"

# Gate swaps for the fault case: same pins, another function
SWAPS = {
    "XOR2x2": "XNOR2x2",
    "XNOR2x2": "XOR2x2",
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "NAND2x1": "NOR2x1",
    "NOR2x1": "NAND2x1",
}
CELL_NAME = re.compile(r"^(\w+?)_(ASAP7_75t_(?:L|SL))$")
STOPS = ("SDFH", "DFF", "ICG", "fake")


def fail(message):
    fail_check(CHECK, message)


# ---------------------------------------------------------------- module text
def module_span(text, module, netlist):
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {module} in {netlist} has no end")
    return start, end


# The copy keeps the removed outputs as inner wires, so their drivers stay in
# place and only the ports go.
def strip_ports(text, module, ports, netlist):
    start, end = module_span(text, module, netlist)
    header_end = text.find(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{netlist} has no port {', '.join(missing)} on {module}")
    kept = [name for name in names if name not in ports]
    header = text[start.start():start.end()] + ",\n    ".join(kept) + ");"

    body = text[header_end + 2:end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            fail(f"{netlist} declares no output {port}")
    return text[:start.start()] + header + body + text[end:]


# ---------------------------------------------------------------- fault
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


# The first swappable gate met walking back from the outputs, taken in
# sorted order, so the same netlist always gets the same fault.
def pick_gate(text, start, end):
    driver = {}
    for match in INSTANCE.finditer(text, start, end):
        cell, name, pins = match.group(1), match.group(2), dict(PIN.findall(match.group(3)))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        output = pins.get("Y") or pins.get("GCLK") or pins.get("QN")
        if output:
            driver[output] = (match, cell, name, pins)
    for assign in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text[start:end], re.M):
        if assign.group(2) in driver:
            driver[assign.group(1)] = driver[assign.group(2)]

    outputs = []
    for width, port in re.findall(r"^\s*output\s+(?:\[(\d+):\d+\]\s+)?(\w+)\s*;", text[start:end], re.M):
        outputs += [f"{port}[{bit}]" for bit in range(int(width) + 1)] if width else [port]

    for port in sorted(outputs):
        seen = set()
        frontier = [port]
        while frontier:
            net = frontier.pop(0)
            if net in seen or net not in driver:
                continue
            seen.add(net)
            match, cell, name, pins = driver[net]
            # Outputs leave from flops, so the search goes on through a
            # flop's data input, but never picks the flop itself.
            if cell.startswith(("SDFH", "DFF")):
                frontier += [pins[pin] for pin in ("D",) if pin in pins]
                continue
            if cell.startswith(STOPS):
                continue
            kind = CELL_NAME.match(cell)
            if kind and kind.group(1) in SWAPS and pins.get("A") != pins.get("B"):
                return port, match, cell, f"{SWAPS[kind.group(1)]}_{kind.group(2)}", name
            frontier += [value for pin, value in sorted(pins.items()) if pin != "Y"]
    return None


# Outputs that a net reaches forward, through gates and through flops' data
# inputs, so that the fault may show at any of them.
def reached_outputs(text, start, end, net):
    loads = {}
    for match in INSTANCE.finditer(text, start, end):
        cell, pins = match.group(1), dict(PIN.findall(match.group(3)))
        if cell in ("module", "input", "output", "wire", "assign") or cell.startswith(("ICG", "fake")):
            continue
        outputs = [pins[pin] for pin in ("Y", "QN", "Q") if pin in pins]
        inputs = ["D"] if cell.startswith(("SDFH", "DFF")) else [pin for pin in pins if pin not in ("Y", "QN", "Q")]
        for pin in inputs:
            if pin in pins:
                loads.setdefault(pins[pin], []).extend(outputs)
    for assign in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text[start:end], re.M):
        loads.setdefault(assign.group(2), []).append(assign.group(1))
    ports = set()
    for width, port in re.findall(r"^\s*output\s+(?:\[(\d+):\d+\]\s+)?(\w+)\s*;", text[start:end], re.M):
        ports.update([f"{port}[{bit}]" for bit in range(int(width) + 1)] if width else [port])
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        frontier += loads.get(net, [])
    return sorted(seen & ports)


def write_fault(text, module, netlist, out):
    start, end = module_span(text, module, netlist)
    picked = pick_gate(text, start.end(), end)
    if not picked:
        fail(f"no gate of {', '.join(SWAPS)} behind an output of {netlist}")
    port, match, cell, swapped, name = picked
    cell_start = match.start(1)
    gate_output = dict(PIN.findall(match.group(3)))["Y"]
    points = reached_outputs(text, start.end(), end, gate_output) or [port]
    print(f"{CHECK}: fault, {name} changed from {cell} to {swapped}, behind {port} and {len(points) - 1} more outputs")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).with_suffix(".point").write_text("\n".join(points) + "\n")
    return text[:cell_start] + swapped + text[cell_start + len(cell):]


# ---------------------------------------------------------------- stages
# Synthesis of the top read the partition as a timing view, so its stage
# netlists name the partition without defining it. Each copy gets the black
# boxes of the reference appended; other files are copied as they are.
def copy_stages(stages, boxes, out):
    stages = Path(stages)
    files = sorted(stages.iterdir()) if stages.is_dir() else []
    if not any(path.suffix == ".v" for path in files):
        fail(f"no stage netlists in {stages}")
    box_text = read_text(CHECK, boxes)
    if "module " not in box_text:
        fail(f"no black box in {boxes}")
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for path in files:
        text = read_text(CHECK, path)
        (out / path.name).write_text(text + "\n" + box_text if path.suffix == ".v" else text)


# ---------------------------------------------------------------- run
# The checker's exit codes: 0 equal, 1 a difference, 2 no answer, more for
# inputs it refused or could not read.
OUTCOMES = {0: "equal", 1: "differ", 2: "no answer"}


def run(args):
    command = os.environ.get("EQUIV_RUN")
    if not command:
        fail("EQUIV_RUN is not set, run the check through make")
    folder = Path(args.dir)
    if folder.resolve() != folder.absolute():
        fail(f"{folder} lies behind a symbolic link")
    job = folder / args.job
    if not job.is_file():
        fail(f"missing job {job}")

    report = folder / args.report
    report.unlink(missing_ok=True)

    start = time.monotonic()
    try:
        with open(args.log, "w") as output:
            result = subprocess.run(shlex.split(command) + [args.job], cwd=folder, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{args.name} ran past {args.timeout} s, see {args.log}")
    except OSError as error:
        fail(f"the equivalence checker did not start: {error.strerror}")
    seconds = time.monotonic() - start

    outcome = OUTCOMES.get(result.returncode, f"refused or crashed (exit {result.returncode})")
    verdict = "none"
    points = []
    try:
        content = json.loads(report.read_text())
        verdict = content.get("verdict", "none")
        points = [difference.get("golden") for difference in content.get("comparison", {}).get("differences", [])]
    except (OSError, ValueError, AttributeError):
        outcome += ", no report"
    line = f"{args.name}: {outcome}, verdict {verdict}, exit {result.returncode}, {seconds:.0f} s"
    if points:
        line += f", differs at {', '.join(points[:4])}"

    with open(args.record, "a") as record:
        record.write(f"{time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())} {line}\n")

    # A fault has to show at the output it was put behind, not elsewhere.
    wanted = args.expect
    point = read_text(CHECK, args.point_file).split() if args.point_file else None
    if result.returncode == wanted and verdict != "none" and (not point or set(point) & set(points)):
        print(f"{CHECK}: {'fault seen' if point else 'PASS'}, {line}")
        return 0
    print(f"{CHECK}: FAIL, {line}, exit {wanted} wanted; see {args.log}")
    return 1


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip", help="copy a netlist without some output ports")
    strip.add_argument("--netlist", required=True)
    strip.add_argument("--module", required=True)
    strip.add_argument("--ports", nargs="+", required=True)
    strip.add_argument("--fault", action="store_true", help="also change the function of one gate")
    strip.add_argument("--out", required=True)

    stages = commands.add_parser("stages", help="copy the stages of synthesis with the black boxes defined")
    stages.add_argument("--stages", required=True)
    stages.add_argument("--boxes", required=True)
    stages.add_argument("--out", required=True)

    check = commands.add_parser("run", help="run a job and judge its exit")
    check.add_argument("--name", required=True)
    check.add_argument("--dir", required=True, help="working folder, with the inputs one folder below")
    check.add_argument("--job", required=True, help="job file, relative to the working folder")
    check.add_argument("--report", required=True, help="report file, relative to the working folder")
    check.add_argument("--log", required=True)
    check.add_argument("--record", required=True)
    check.add_argument("--expect", type=int, default=0)
    check.add_argument("--point-file", help="file naming the output where the difference must show")
    check.add_argument("--timeout", type=int, required=True)
    args = parser.parse_args()

    if args.command == "run":
        sys.exit(run(args))
    if args.command == "stages":
        copy_stages(args.stages, args.boxes, args.out)
        return

    text = read_text(CHECK, args.netlist)
    text = strip_ports(text, args.module, args.ports, args.netlist)
    if args.fault:
        text = write_fault(text, args.module, args.netlist, args.out)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
