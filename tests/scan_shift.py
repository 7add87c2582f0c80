#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift through every scan chain of a placed level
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

CHECK = "scan_shift"
SCAN_CELL = "SDFHx1_ASAP7_75t_L"
MARGIN = 96


def fail(message):
    fail_check(CHECK, message)


def read_chains(report):
    lines = read_text(CHECK, report).splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        fail(f"{report} has no chain table")
    chains = []
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {report}: {line!r}")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains or [chain[0] for chain in chains] != list(range(len(chains))):
        fail(f"{report} does not list chains 0 to n-1")
    return chains


def scan_cells(body):
    return len(re.findall(rf"^\s*{SCAN_CELL}\s", body, re.M))


# ---------------------------------------------------------------- chain table
# Scan bit, clock, length from the stitch report and a label of each chain;
# the partitions' chains come first, as on the top's scan ports.
def chain_table(args, netlist):
    _, body = module_ports(CHECK, netlist, args.level)
    own = read_chains(args.chains)
    if scan_cells(body) != sum(length for _, _, length in own):
        fail(f"{args.level} holds {scan_cells(body)} scan flops, its chains {sum(l for _, _, l in own)}")

    table = []
    if args.partition_chains:
        inner = read_chains(args.partition_chains)
        _, partition_body = module_ports(CHECK, args.partition_netlist, "acs_port")
        if scan_cells(partition_body) != sum(length for _, _, length in inner):
            fail(f"acs_port holds {scan_cells(partition_body)} scan flops, its chains {sum(l for _, _, l in inner)}")
        for instance in range(args.partitions):
            for index, clock, length in inner:
                table.append((instance * len(inner) + index, clock, length, f"u_port{instance} chain {index}"))
    base = len(table)
    for index, clock, length in own:
        table.append((base + index, clock, length, f"{args.level} chain {index}"))
    return table


# ---------------------------------------------------------------- bench
def write_bench(args, netlist, table, path):
    ports, _ = module_ports(CHECK, netlist, args.level)
    widths = {name: width for _, name, width in ports}
    if widths.get("scan_in") != len(table) or widths.get("scan_out") != len(table):
        fail(f"scan_in and scan_out of {args.level} are not {len(table)} bits wide")
    clocks = [name for name in ("clk", "ring_clk") if name in widths]
    for _, clock, _, label in table:
        if clock not in clocks:
            fail(f"{label} is clocked from {clock}, which is no port")

    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit(f"  localparam int CHAINS = {len(table)};")
    emit(f"  localparam int MARGIN = {MARGIN};")
    emit("")
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out", "scan_en") or name in clocks:
            continue
        if direction == "input":
            emit(f"  logic [{width - 1}:0] {name} = '0;")
        else:
            emit(f"  wire  [{width - 1}:0] {name};")
    emit("  logic scan_en = 1'b1;")
    for clock in clocks:
        emit(f"  logic {clock} = 1'b0;")
    emit("  logic [CHAINS-1:0] scan_in = '0;")
    emit("  wire  [CHAINS-1:0] scan_out;")
    emit("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    emit(f"  {args.level} dut (\n{connections}\n  );")
    emit("")
    emit("  int    length [CHAINS];")
    emit("  int    domain [CHAINS];")
    emit("  string label  [CHAINS];")
    emit("  initial begin")
    for bit, clock, length, label in table:
        emit(f"    length[{bit}] = {length}; domain[{bit}] = {clocks.index(clock)}; label[{bit}] = \"{label:<22}\";")
    emit("  end")
    emit(BENCH_BODY.replace("@DOMAINS@", str(len(clocks))).replace("@PULSE@", pulse_code(clocks)))
    emit("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def pulse_code(clocks):
    lines = [f"      if (window == {index}) {clock} = 1'b1;" for index, clock in enumerate(clocks)]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    return "\n".join(lines)


# The bit applied before shift k must appear on scan_out before shift
# k + length, inverted once for every flop, since SDFHx1 drives QN only.
# Chains of the other clock are shifted in a window of their own and must
# hold still meanwhile, which proves each chain's clock domain.
BENCH_BODY = r"""
  int failures = 0;
  int checked  = 0;

  function automatic bit pattern(int chain, int shift);
    int unsigned state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (shift * 32'hc2b2_ae35);
    state ^= state >> 16;
    state *= 32'h7feb_352d;
    state ^= state >> 15;
    state *= 32'h846c_a68b;
    state ^= state >> 16;
    return state[0];
  endfunction

  task automatic shift_window(int window);
    int cycles = 0;
    logic out_seen [CHAINS][$];
    logic start    [CHAINS];
    bit   moved    [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == window && length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end

    for (int shift = 0; shift < cycles; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_seen[chain].push_back(scan_out[chain]);
        if (shift == 0) begin
          start[chain] = scan_out[chain];
          moved[chain] = 1'b0;
        end else if (scan_out[chain] !== start[chain]) begin
          moved[chain] = 1'b1;
        end
      end
      #1;
@PULSE@
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] != window) begin
        if (moved[chain]) begin
          $display("FAIL  %s scan_out[%0d] moved while only clock %0d ran", label[chain], chain, window);
          failures++;
        end
        continue;
      end
      checked++;
      check_chain(chain, cycles, out_seen[chain]);
    end
  endtask

  task automatic check_chain(int chain, int cycles, logic out_seen [$]);
    int found = -1;
    int hits = 0;
    bit inverted;
    bit polarity;

    // Every delay whose whole tail follows the pattern, at either polarity
    for (int delay = 1; delay + MARGIN / 2 <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit same = 1'b1;
        for (int shift = delay; shift < cycles && same; shift++) begin
          if (out_seen[shift] !== (pattern(chain, shift - delay) ^ flip[0])) same = 1'b0;
        end
        if (same) begin
          found = delay;
          inverted = flip[0];
          hits++;
        end
      end
    end

    polarity = length[chain] % 2;
    if (hits == 1 && found == length[chain] && inverted == polarity) begin
      $display("PASS  %s scan_out[%0d] after %0d shifts, %s", label[chain], chain, found,
               inverted ? "inverted" : "true");
    end else if (hits == 0) begin
      $display("FAIL  %s scan_out[%0d] never carries its pattern, wanted %0d shifts", label[chain], chain,
               length[chain]);
      failures++;
    end else begin
      $display("FAIL  %s scan_out[%0d] after %0d shifts, %s, %0d hits, wanted %0d shifts, %s", label[chain],
               chain, found, inverted ? "inverted" : "true", hits, length[chain], polarity ? "inverted" : "true");
      failures++;
    end
  endtask

  initial begin
    #10;
    for (int window = 0; window < @DOMAINS@; window++) begin
      shift_window(window);
    end
    if (failures == 0 && checked == CHAINS) begin
      $display("scan_shift: PASS, %0d chains", checked);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains checked, %0d failures", checked, CHAINS, failures);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end
"""

# ---------------------------------------------------------------- faulty netlist
# Two neighbouring links of one chain trade scan inputs: the first flop then
# feeds itself and drops out, and its chain is one flop short.
def write_swap(netlist, path, skip):
    text = read_text(CHECK, netlist)
    flops = cell_instances(text, SCAN_CELL)
    driven = {pins.get("QN"): name for _, name, pins in flops}
    feeding = {pins.get("SI"): (match, name, pins) for match, name, pins in flops}

    for first_match, first, first_pins in flops[skip:]:
        if first_pins.get("SI") in driven and first_pins.get("QN") in feeding:
            break
    else:
        fail(f"no two linked scan flops in {netlist}")
    second_match, second, second_pins = feeding[first_pins["QN"]]

    edits = [(first_match, "SI", second_pins["SI"]), (second_match, "SI", first_pins["SI"])]
    Path(path).write_text(reconnect(text, edits))
    print(f"{CHECK}: {first} and {second} trade scan inputs in {path}")


# ---------------------------------------------------------------- verdict
RESULT = re.compile(r"^(PASS|FAIL)  (.+?)\s+scan_out\[(\d+)\] (.*)$")
SHIFTS = re.compile(r"after (\d+) shifts.*wanted (\d+) shifts")


def judge(table, status, lines, seconds, expect_fault):
    results = [RESULT.match(line) for line in lines]
    results = [match for match in results if match]
    passed = [match for match in results if match.group(1) == "PASS"]
    failed = [match for match in results if match.group(1) == "FAIL"]
    verdict = [line for line in lines if line.startswith(f"{CHECK}: ")]
    for match in failed:
        print(match.group(0))

    if not expect_fault:
        if status == 0 and not failed and len(passed) == len(table) and verdict and "PASS" in verdict[-1]:
            print(f"{CHECK}: PASS, {len(table)} chains shift at their stitched length ({seconds:.0f} s)")
            return 0
        print(f"{CHECK}: FAIL, exit {status}, {len(passed)} of {len(table)} chains pass ({seconds:.0f} s)")
        return 1

    # The fault must show as one chain one shift short, and nothing else.
    short = [SHIFTS.search(match.group(4)) for match in failed]
    if (status != 0 and len(failed) == 1 and short[0] and int(short[0].group(1)) == int(short[0].group(2)) - 1
            and len(passed) == len(table) - 1):
        print(f"{CHECK}: fault seen, the swapped links fail {failed[0].group(2)} ({seconds:.0f} s)")
        return 0
    print(f"{CHECK}: FAIL, the swapped links did not show as one chain one shift short, exit {status}")
    return 1


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--swap", action="store_true", help="swap two chain links first and expect the check to fail")
    parser.add_argument("--skip", type=int, default=1000, help="scan flops passed over before the swap")
    args = parser.parse_args()

    work = Path(args.dir)
    work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.swap:
        netlist = str(work / "5_place.v")
        write_swap(args.netlist, netlist, args.skip)

    table = chain_table(args, netlist)
    bench = work / "scan_shift_tb.sv"
    write_bench(args, netlist, table, bench)

    files = [bench, netlist]
    if args.partition_netlist:
        files.append(args.partition_netlist)
    files += args.models
    status, lines, seconds = simulate(CHECK, "scan_shift_tb", files, work / "sim.log")
    sys.exit(judge(table, status, lines, seconds, args.swap))


if __name__ == "__main__":
    main()
