#!/usr/bin/env python3
# ============================================================================
# root_outputs.py : root-port outputs driven straight from flops
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

# Keep the tests folder free of byte code.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gates import module_ports  # noqa: E402
from gates import fail as fail_check  # noqa: E402

CHECK = "root_outputs"
ROOT_OUTPUTS = ("rp_rx_ready", "rp_tx_valid", "rp_tx_sop", "rp_tx_eop", "rp_tx_hdr", "rp_tx_data")
SHOWN = 10


def fail(message):
    fail_check(CHECK, message)


# ---------------------------------------------------------------- libraries
# Each cell's pin directions and functions, and the state variables of its
# flip-flop group. The group of a scan cell's test view is left out.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except (OSError, EOFError) as error:
            fail(f"cannot read the library {path}: {error}")
        stack = []
        cell = None
        pin = None
        for line in lines:
            group = GROUP.match(line)
            opens = line.count("{")
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                in_test = "test_cell" in stack
                stack.append(kind)
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "states": set(), "latch": False})
                elif cell is not None and not in_test and kind in ("pin", "bus"):
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                elif cell is not None and not in_test and kind == "ff":
                    cell["states"].update(state.strip() for state in name.split(","))
                elif cell is not None and kind == "latch":
                    cell["latch"] = True
            elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    pin[attribute.group(1)] = attribute.group(2).strip()
            stack.extend(["?"] * opens)
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind in ("pin", "bus"):
                    pin = None
                elif kind == "cell":
                    cell = None
        if stack:
            fail(f"unbalanced braces in {path}")
    if not cells:
        fail("no cells in the libraries")
    return cells


def bare(function):
    return (function or "").replace(" ", "").replace("(", "").replace(")", "")


def is_flop_output(cell, pin):
    info = cell["pins"].get(pin)
    return bool(cell["states"]) and info is not None and info["direction"] == "output" \
        and bare(info["function"]).lstrip("!") in cell["states"]


# The flops have QN alone, the scan flop included, and registers keep their
# true polarity, so a pin may take a flop's output through one inverter.
def inverter_input(cell):
    inputs = [name for name, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [info for info in cell["pins"].values() if info["direction"] == "output"]
    if cell["states"] or cell["latch"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0] if bare(outputs[0]["function"]) == "!" + inputs[0] else None


# ---------------------------------------------------------------- netlist
# Every statement of the module body must be a declaration, an assign or an
# instance with named pins, so that no driver goes unread.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire|reg|supply0|supply1)\b")


def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    ports, body = module_ports(CHECK, path, top)
    header_end = body.find(";")
    statements = body[header_end + 1:].split(";")
    instances = []
    aliases = {}
    for statement in statements:
        if not statement.strip() or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"unread statement in {path}: {' '.join(statement.split())[:120]}")
        connections = PIN.findall(instance.group(3))
        if not connections and instance.group(3).strip():
            fail(f"instance {instance.group(2)} in {path} has no named pins")
        instances.append((instance.group(1), instance.group(2), connections))
    return ports, instances, aliases


# ---------------------------------------------------------------- check
def main():
    parser = argparse.ArgumentParser(description="Root-port outputs of a netlist, each from a flop")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="acs_port")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        fail(f"no netlist {arguments.netlist}")
    cells = read_liberty(arguments.liberty)
    ports, instances, aliases = read_netlist(arguments.netlist, arguments.top)

    outputs = {name: width for direction, name, width in ports if direction == "output"}
    inputs = {f"{name}[{bit}]" if width > 1 else name
              for direction, name, width in ports if direction == "input" for bit in range(width)}
    missing = [name for name in ROOT_OUTPUTS if name not in outputs]
    if missing:
        fail(f"{arguments.top} has no output {', '.join(missing)}")
    checked = sorted(name for name in outputs if name.startswith("rp_"))

    # Drivers and cell of each net
    pins_of = {instance: connections for _, instance, connections in instances}
    drivers = {}
    for cell_name, instance, connections in instances:
        cell = cells.get(cell_name)
        for pin, text in connections:
            for net in split_nets(text):
                if cell is None:
                    drivers.setdefault(net_name(net), []).append((cell_name, instance, pin, None))
                elif cell["pins"].get(pin, {}).get("direction") == "output":
                    drivers.setdefault(net_name(net), []).append((cell_name, instance, pin, cell))

    def driver_of(net):
        seen = set()
        while net in aliases and net not in drivers:
            if net in seen:
                return None, f"{net} is assigned in a loop"
            seen.add(net)
            net = aliases[net]
        if net in inputs:
            return None, f"{net} is an input of {arguments.top}"
        found = drivers.get(net, [])
        unknown = [item for item in found if item[3] is None]
        if unknown:
            return None, f"{net} meets {unknown[0][0]} {unknown[0][1]}, a cell of no library"
        if len(found) != 1:
            return None, f"{net} has {len(found)} drivers"
        return found[0], None

    misses = []
    straight = 0
    inverted = 0
    for name in checked:
        width = outputs[name]
        for bit in range(width):
            port = f"{name}[{bit}]" if width > 1 else name
            driver, problem = driver_of(port)
            if problem:
                misses.append(problem)
                continue
            cell_name, instance, pin, cell = driver
            if is_flop_output(cell, pin):
                straight += 1
                continue
            inverter_pin = inverter_input(cell)
            if inverter_pin is None:
                misses.append(f"{port} is driven by {cell_name} {instance}, neither a flop nor an inverter")
                continue
            nets = [net_name(text) for pin_name, text in pins_of[instance] if pin_name == inverter_pin]
            source, problem = driver_of(nets[0]) if nets else (None, f"{instance} has no input")
            if problem:
                misses.append(f"{port}: {problem}")
            elif is_flop_output(source[3], source[2]):
                inverted += 1
            else:
                misses.append(f"{port} is driven by {cell_name} {instance}, whose input comes from "
                              f"{source[0]} {source[1]}, not a flop")

    total = straight + inverted + len(misses)
    print(f"{CHECK}: {arguments.top}, {total} root-port output bits in {len(checked)} ports: "
          f"{straight} from a flop, {inverted} from a flop through one inverter, {len(misses)} otherwise")
    for miss in misses[:SHOWN]:
        print(f"  {miss}")
    if len(misses) > SHOWN:
        print(f"  and {len(misses) - SHOWN} more")
    if misses or total == 0:
        fail(f"{len(misses)} of {total} root-port output bits are not driven straight from a flop")
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
