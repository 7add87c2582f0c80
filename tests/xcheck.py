#!/usr/bin/env python3
# ============================================================================
# xcheck.py : reset bench for unknown control outputs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Keep the tests folder free of byte code.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gates import cell_instances, module_ports, read_text, reconnect, simulate  # noqa: E402
from gates import fail as fail_check  # noqa: E402

CHECK = "xcheck"
FLOP_CELL = "DFFHQNx1_ASAP7_75t_L"
CONTROL = re.compile(r"(_valid|_ready|_credit|_gnt|_free|_empty|_up|^hb_epoch)$")
QUALIFIER = re.compile(r"(_valid|_ready|_credit|_gnt|_done|^port_id|^scan_en)$")

# Both resets fall together at time 0, with every flop and memory word
# unknown, and rise after 4 ring_clk periods, the shortest reset allowed.
# That is 54 core_clk edges, also at the partition's own reset pins. Further
# phases apply one reset alone, or both, for the same time once the unit has
# idled; a first phase of one reset alone keeps the other high from time 0.
# An output that is unknown at any sample after the first release fails.
CORE_PERIOD_PS = 740.7
RING_PERIOD_PS = 10000.0
RESET_PS = 4 * RING_PERIOD_PS
IDLE_CYCLES = 300
PHASES = {"both": ("rst_n", "ring_rst_n"), "core": ("rst_n",), "ring": ("ring_rst_n",)}


def fail(message):
    fail_check(CHECK, message)


# ---------------------------------------------------------------- bench
def write_bench(level, netlist, path, phases):
    ports, _ = module_ports(CHECK, netlist, level)
    names = {name for _, name, _ in ports}
    clocks = [name for name in ("clk", "ring_clk") if name in names]
    resets = [name for name in ("rst_n", "ring_rst_n") if name in names]
    if "clk" not in clocks or "rst_n" not in resets:
        fail(f"{level} has no clk or rst_n")
    for phase in phases:
        if any(name not in resets for name in PHASES[phase]):
            fail(f"{level} has no {' and '.join(PHASES[phase])} for a phase of {phase}")
    controls = [(name, width) for direction, name, width in ports if direction == "output" and CONTROL.search(name)]
    # A core reset alone advances hb_epoch, so from an unknown start it
    # stays unknown until both resets clear it.
    if phases[0] == "core":
        controls = [(name, width) for name, width in controls if name != "hb_epoch"]
    if not controls:
        fail(f"{level} has no control outputs")

    lines = []
    emit = lines.append
    emit("`timescale 1ps/10fs")
    emit("")
    emit("module xcheck_tb;")
    emit(f"  localparam realtime CORE_HALF = {CORE_PERIOD_PS / 2};")
    emit(f"  localparam realtime RING_HALF = {RING_PERIOD_PS / 2};")
    emit(f"  localparam realtime RESET_TIME = {RESET_PS};")
    emit(f"  localparam int IDLE_CYCLES = {IDLE_CYCLES};")
    emit("")

    # Idle inputs: nothing offered and every root port ready. Payload
    # inputs stay unknown, since nothing may depend on them while their
    # valid is low.
    for direction, name, width in ports:
        if name in clocks or name in resets:
            continue
        if direction == "input":
            value = "'1" if name.endswith("_tx_ready") else "'0" if QUALIFIER.search(name) else "'x"
            emit(f"  logic [{width - 1}:0] {name} = {value};")
        else:
            emit(f"  wire  [{width - 1}:0] {name};")
    for name in clocks:
        emit(f"  logic {name} = 1'b0;")
    for name in resets:
        emit(f"  logic {name} = 1'b{0 if name in PHASES[phases[0]] else 1};")
    emit("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    emit(f"  {level} dut (\n{connections}\n  );")
    emit("")

    emit("  always #CORE_HALF clk = ~clk;")
    if "ring_clk" in clocks:
        emit("  always #RING_HALF ring_clk = ~ring_clk;")
    emit("")

    # Each output is sampled at every falling edge, during reset too, so
    # the report tells when it last was unknown.
    emit("  bit released = 1'b0;")
    emit("  int samples  = 0;")
    emit(f"  realtime last_unknown [{len(controls)}];")
    emit(f"  bit      unknown_late [{len(controls)}];")
    emit("")
    emit("  task automatic sample();")
    emit("    samples += released;")
    for index, (name, _) in enumerate(controls):
        emit(f"    if ($isunknown({name})) begin")
        emit(f"      last_unknown[{index}] = $realtime;")
        emit(f"      if (released) unknown_late[{index}] = 1'b1;")
        emit("    end")
    emit("  endtask")
    emit("")
    emit("  always @(negedge clk) sample();")
    if "ring_clk" in clocks:
        emit("  always @(negedge ring_clk) sample();")
    emit("")

    emit("  int failures = 0;")
    emit("  initial begin")
    emit(f"    for (int index = 0; index < {len(controls)}; index++) last_unknown[index] = -1.0;")
    emit("    #RESET_TIME;")
    for name in resets:
        emit(f"    {name} = 1'b1;")
    emit("    #1 released = 1'b1;")
    emit("    repeat (IDLE_CYCLES) @(negedge clk);")
    for phase in phases[1:]:
        emit(f"    {' = '.join(PHASES[phase])} = 1'b0;")
        emit("    #RESET_TIME;")
        emit(f"    {' = '.join(PHASES[phase])} = 1'b1;")
        emit("    repeat (IDLE_CYCLES) @(negedge clk);")
    emit("    #1;")
    for index, (name, _) in enumerate(controls):
        emit(f"    if (unknown_late[{index}]) begin")
        emit(f"      $display(\"FAIL  {name:<26} unknown after reset, last at %0.3f ns, now %b\","
             f" last_unknown[{index}] / 1000.0, {name});")
        emit("      failures++;")
        emit("    end else begin")
        emit(f"      if (last_unknown[{index}] < 0) $display(\"PASS  {name:<26} %b, never unknown\", {name});")
        emit(f"      else $display(\"PASS  {name:<26} %b, last unknown at %0.3f ns\", {name},"
             f" last_unknown[{index}] / 1000.0);")
        emit("    end")
    emit(f"    if (failures == 0 && samples >= {len(phases)} * IDLE_CYCLES) begin")
    emit(f"      $display(\"xcheck: PASS, {len(controls)} control outputs known through %0d samples after reset\","
         " samples);")
    emit("    end else begin")
    emit(f"      $display(\"xcheck: FAIL, %0d of {len(controls)} control outputs unknown after reset, %0d samples\","
         " failures, samples);")
    emit("      $fatal(1, \"unknown control output\");")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return [name for name, _ in controls]


# ---------------------------------------------------------------- faulty netlist
# The register behind one control output loses its reset: its data input
# is taken from its own output, so it keeps its unknown start value.
def write_unreset(level, netlist, output, path):
    text = read_text(CHECK, netlist)
    drivers = {}
    for cell in ("BUF\\w*", "INV\\w*", FLOP_CELL):
        for match, name, pins in cell_instances(text, cell):
            net = pins.get("QN") or pins.get("Y")
            if net:
                drivers[net] = (match, name, pins)

    net = output
    for _ in range(16):
        if net not in drivers:
            fail(f"no buffer, inverter or flop drives {net} in {level}")
        match, name, pins = drivers[net]
        if "QN" in pins:
            break
        net = pins.get("A")
    else:
        fail(f"no flop behind {output} in {level}")

    Path(path).write_text(reconnect(text, [(match, "D", pins["QN"])]))
    print(f"{CHECK}: {name} behind {output} holds its own output in {path}")


# The first stage of a reset synchronizer takes a constant high in place of
# its pin, so that reset never reaches the synchronizer's domain.
def write_tie(level, netlist, flop, path):
    text = read_text(CHECK, netlist)
    found = [match for match, name, _ in cell_instances(text, FLOP_CELL) if name.lstrip("\\") == flop]
    if len(found) != 1:
        fail(f"no flop {flop} in {level}")
    Path(path).write_text(reconnect(text, [(found[0], "D", "1'b1")]))
    print(f"{CHECK}: {flop} takes a constant high in {path}")


# ---------------------------------------------------------------- verdict
RESULT = re.compile(r"^(PASS|FAIL)  (\w+)\s")


def judge(controls, status, lines, seconds, unreset, tied):
    results = [RESULT.match(line) for line in lines]
    passed = {match.group(2) for match in results if match and match.group(1) == "PASS"}
    failed = {match.group(2) for match in results if match and match.group(1) == "FAIL"}
    verdict = [line for line in lines if line.startswith(f"{CHECK}: ")]
    for line in lines:
        if line.startswith("FAIL  "):
            print(line)

    if tied:
        if status != 0 and failed and passed | failed == set(controls):
            print(f"{CHECK}: fault seen, the tied synchronizer fails {', '.join(sorted(failed))} ({seconds:.0f} s)")
            return 0
        print(f"{CHECK}: FAIL, the tied synchronizer left every control output known, exit {status}")
        return 1

    if not unreset:
        if status == 0 and not failed and passed == set(controls) and verdict and "PASS" in verdict[-1]:
            print(f"{CHECK}: PASS, {len(controls)} control outputs known after reset ({seconds:.0f} s)")
            return 0
        print(f"{CHECK}: FAIL, exit {status}, {len(passed)} of {len(controls)} control outputs known ({seconds:.0f} s)")
        return 1

    # The output behind the register must go unknown, and others that it
    # feeds may follow.
    if status != 0 and unreset in failed and passed | failed == set(controls):
        print(f"{CHECK}: fault seen, the register left out of reset fails {', '.join(sorted(failed))} ({seconds:.0f} s)")
        return 0
    print(f"{CHECK}: FAIL, the register left out of reset did not fail {unreset}, exit {status}")
    return 1


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--phases", default="both",
                        help="resets in turn, from both, core and ring; the first starts from unknown")
    parser.add_argument("--tie", metavar="FLOP",
                        help="tie the data input of FLOP high first and expect the check to fail")
    parser.add_argument("--unreset", metavar="OUTPUT",
                        help="take the register behind OUTPUT out of reset first and expect the check to fail")
    args = parser.parse_args()

    work = Path(args.dir)
    work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.unreset:
        netlist = str(work / "1_synth.v")
        write_unreset(args.level, args.netlist, args.unreset, netlist)
    if args.tie:
        netlist = str(work / "1_synth.v")
        write_tie(args.level, args.netlist, args.tie, netlist)

    bench = work / "xcheck_tb.sv"
    phases = args.phases.split(",")
    if not phases or any(phase not in PHASES for phase in phases):
        fail(f"unknown phases {args.phases}")
    controls = write_bench(args.level, netlist, bench, phases)

    files = [bench, netlist]
    if args.partition_netlist:
        files.append(args.partition_netlist)
    files += args.models
    status, lines, seconds = simulate(CHECK, "xcheck_tb", files, work / "sim.log")
    sys.exit(judge(controls, status, lines, seconds, args.unreset, args.tie))


if __name__ == "__main__":
    main()
