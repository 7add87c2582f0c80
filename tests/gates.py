# ============================================================================
# gates.py : gate netlists and their simulation for the checks
# ============================================================================

import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SIM_TIMEOUT_S = 900


def fail(check, message):
    sys.exit(f"{check}: FAIL, {message}")


def read_text(check, path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(check, f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- netlists
# Ports in declaration order, and the module's text
def module_ports(check, netlist, module):
    text = read_text(check, netlist)
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        fail(check, f"no module {module} in {netlist}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(check, f"module {module} in {netlist} has no end")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)
    ports = []
    for direction, msb, lsb, name in declaration.findall(text, start.end(), end):
        if direction == "inout":
            fail(check, f"inout port {name} in {netlist}")
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(check, f"no ports of {module} in {netlist}")
    return ports, text[start.start():end]


# Instances of a cell: match, instance name and pin connections
def cell_instances(text, cell):
    instance = re.compile(rf"^(\s*{cell}\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    return [(match, match.group(2), dict(pin.findall(match.group(3)))) for match in instance.finditer(text)]


# The text with one pin of some instances connected anew
def reconnect(text, edits):
    pieces = []
    position = 0
    for match, pin, net in sorted(edits, key=lambda edit: edit[0].start()):
        pieces.append(text[position:match.start(3)])
        pieces.append(re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", match.group(3)))
        position = match.end(3)
    pieces.append(text[position:])
    return "".join(pieces)


# ---------------------------------------------------------------- simulation
# SIM_GATES from tools.mk ends in the option that takes the top module.
def simulate(check, top, files, log):
    command = os.environ.get("SIM_GATES")
    if not command:
        fail(check, "SIM_GATES is not set, run the check through make")
    for path in files:
        if not Path(path).is_file():
            fail(check, f"missing input {path}")
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(command) + [top] + [str(path) for path in files],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(check, f"the simulator ran past {SIM_TIMEOUT_S} s, see {log}")
    except OSError as error:
        fail(check, f"the simulator did not start: {error.strerror}")
    seconds = time.monotonic() - start
    return result.returncode, Path(log).read_text(errors="replace").splitlines(), seconds
