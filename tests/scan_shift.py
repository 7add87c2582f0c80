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


# Flop names of each chain from scan_in to scan_out, as the stitch wrote them
def read_order(report):
    lines = read_text(CHECK, report).splitlines()
    if not lines or lines[0].split() != ["chain", "position", "flop"]:
        fail(f"{report} has no order table")
    order = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {report}: {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        flops = order.setdefault(chain, [])
        if position != len(flops):
            fail(f"{report} skips a position in chain {chain} at {position}")
        flops.append(fields[2].replace("\\", ""))
    return order


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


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
    own_order = chain_flops(args.order, own, body, args.level)

    table = []
    if args.partition_chains:
        inner = read_chains(args.partition_chains)
        _, partition_body = module_ports(CHECK, args.partition_netlist, "acs_port")
        if scan_cells(partition_body) != sum(length for _, _, length in inner):
            fail(f"acs_port holds {scan_cells(partition_body)} scan flops, its chains {sum(l for _, _, l in inner)}")
        # The partition's own run checks the order inside its chains, and
        # reading its 190,000 flops from the top took minutes, so the top's
        # run checks only their length and polarity.
        for instance in range(args.partitions):
            for index, clock, length in inner:
                table.append((instance * len(inner) + index, clock, length, f"u_port{instance} chain {index}", None))
    base = len(table)
    for index, clock, length in own:
        flops = [escaped(name) for name in own_order[index]]
        table.append((base + index, clock, length, f"{args.level} chain {index}", flops))
    return table


# The order report must name every scan flop of the level once, in chains
# of the stitched lengths.
def chain_flops(report, chains, body, level):
    if not report:
        fail(f"no order report of {level}")
    order = read_order(report)
    instances = {name.lstrip("\\") for _, name, _ in cell_instances(body, SCAN_CELL)}
    named = set()
    for index, _, length in chains:
        flops = order.get(index, [])
        if len(flops) != length:
            fail(f"{report} lists {len(flops)} flops in chain {index}, the stitch {length}")
        named.update(flops)
    if len(order) != len(chains):
        fail(f"{report} lists {len(order)} chains, the stitch {len(chains)}")
    missing = named - instances
    if missing:
        fail(f"{report} names {len(missing)} flops that {level} lacks, such as {sorted(missing)[0]}")
    if len(named) != len(instances):
        fail(f"{report} names {len(named)} distinct flops, {level} holds {len(instances)}")
    return order


# ---------------------------------------------------------------- bench
def write_bench(args, netlist, table, path):
    ports, _ = module_ports(CHECK, netlist, args.level)
    widths = {name: width for _, name, width in ports}
    if widths.get("scan_in") != len(table) or widths.get("scan_out") != len(table):
        fail(f"scan_in and scan_out of {args.level} are not {len(table)} bits wide")
    clocks = [name for name in ("clk", "ring_clk") if name in widths]
    for _, clock, _, label, _ in table:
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
    for bit, clock, length, label, _ in table:
        emit(f"    length[{bit}] = {length}; domain[{bit}] = {clocks.index(clock)}; label[{bit}] = \"{label:<22}\";")
    emit("  end")
    emit("")

    # Outputs of each chain's flops, position 0 in bit 0, read only when
    # sampled, since a continuous assignment would be evaluated at every
    # shift of every flop
    longest = max(length for _, _, length, _, _ in table)
    emit(f"  localparam int LONGEST = {longest};")
    emit("  bit ordered [CHAINS];")
    emit("  initial begin")
    for bit, _, _, _, flops in table:
        emit(f"    ordered[{bit}] = 1'b{0 if flops is None else 1};")
    emit("  end")
    emit("")
    emit("  function automatic logic [LONGEST-1:0] chain_state(int chain);")
    emit("    case (chain)")
    for bit, _, _, _, flops in table:
        if flops is None:
            continue
        outputs = ", ".join(f"dut.{flop}.QN" for flop in reversed(flops))
        emit(f"      {bit}: return LONGEST'({{{outputs}}});")
    emit("      default: return 'x;")
    emit("    endcase")
    emit("  endfunction")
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
# hold still meanwhile, which proves each chain's clock domain. After each
# of the last ORDER_SAMPLES shifts, the flop at position i must drive the
# bit applied i shifts earlier, inverted i + 1 times, which proves the
# order of the flops inside the chain.
BENCH_BODY = r"""
  localparam int ORDER_SAMPLES = 16;

  int failures = 0;
  int checked  = 0;
  int misplaced [CHAINS];
  int first_misplaced [CHAINS];
  bit placed_wrong [CHAINS][LONGEST];

  function automatic bit pattern(int chain, int shift);
    int unsigned state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (shift * 32'hc2b2_ae35);
    state ^= state >> 16;
    state *= 32'h7feb_352d;
    state ^= state >> 15;
    state *= 32'h846c_a68b;
    state ^= state >> 16;
    return state[0];
  endfunction

  task automatic check_order(int window, int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [LONGEST-1:0] state;
      if (domain[chain] != window || !ordered[chain]) continue;
      state = chain_state(chain);
      for (int position = 0; position < length[chain]; position++) begin
        if (state[position] !== (pattern(chain, shift - position) ^ !position[0])) begin
          if (misplaced[chain] == 0 || position < first_misplaced[chain]) first_misplaced[chain] = position;
          if (!placed_wrong[chain][position]) misplaced[chain]++;
          placed_wrong[chain][position] = 1'b1;
        end
      end
    end
  endtask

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
      if (shift >= cycles - ORDER_SAMPLES) check_order(window, shift);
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
      if (!ordered[chain]) begin
        $display("PASS  %s scan_out[%0d] order left to the partition's run", label[chain], chain);
      end else if (misplaced[chain] == 0) begin
        $display("PASS  %s scan_out[%0d] order of %0d flops", label[chain], chain, length[chain]);
      end else begin
        $display("FAIL  %s scan_out[%0d] order, %0d flops out of place, first at position %0d", label[chain], chain,
                 misplaced[chain], first_misplaced[chain]);
        for (int position = 0; position < length[chain]; position++) begin
          if (placed_wrong[chain][position]) $display("MISPLACED %0d %0d", chain, position);
        end
        failures++;
      end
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


# Two flops of one chain, five places apart, exchange their places: each
# takes the other's scan input and feeds the other's successor. The chain
# keeps its length and polarity, and only the order tells.
def write_exchange(netlist, path, order, skip):
    text = read_text(CHECK, netlist)
    flops = {name.lstrip("\\"): (match, pins) for match, name, pins in cell_instances(text, SCAN_CELL)}
    chain = order[0]
    for first in range(skip % (len(chain) - 7), len(chain) - 6):
        second = first + 5
        names = [chain[first], chain[first + 1], chain[second], chain[second + 1]]
        pins = [flops[name][1] for name in names]
        if pins[1].get("SI") == pins[0].get("QN") and pins[3].get("SI") == pins[2].get("QN"):
            break
    else:
        fail(f"no two flops of chain 0 in {netlist} feed their successors directly")
    matches = [flops[name][0] for name in names]
    edits = [(matches[0], "SI", pins[2]["SI"]), (matches[2], "SI", pins[0]["SI"]),
             (matches[1], "SI", pins[2]["QN"]), (matches[3], "SI", pins[0]["QN"])]
    Path(path).write_text(reconnect(text, edits))
    print(f"{CHECK}: {names[0]} and {names[2]} exchange places {first} and {second} of chain 0 in {path}")
    return first, second


# ---------------------------------------------------------------- verdict
RESULT = re.compile(r"^(PASS|FAIL)  (.+?)\s+scan_out\[(\d+)\] (.*)$")
SHIFTS = re.compile(r"after (\d+) shifts.*wanted (\d+) shifts")
MISPLACED = re.compile(r"^MISPLACED (\d+) (\d+)$")


def judge(table, status, lines, seconds, fault, exchanged):
    results = [match for match in map(RESULT.match, lines) if match]
    shifted = [match for match in results if not match.group(4).startswith("order")]
    ordered = [match for match in results if match.group(4).startswith("order")]
    shift_failed = [match for match in shifted if match.group(1) == "FAIL"]
    order_failed = [match for match in ordered if match.group(1) == "FAIL"]
    shift_passed = len(shifted) - len(shift_failed)
    order_passed = len(ordered) - len(order_failed)
    misplaced = {(int(match.group(1)), int(match.group(2))) for match in map(MISPLACED.match, lines) if match}
    verdict = [line for line in lines if line.startswith(f"{CHECK}: ")]
    for match in shift_failed + order_failed:
        print(match.group(0))

    if fault is None:
        if (status == 0 and not shift_failed and not order_failed and shift_passed == len(table)
                and order_passed == len(table) and verdict and "PASS" in verdict[-1]):
            print(f"{CHECK}: PASS, {len(table)} chains shift at their stitched length and order ({seconds:.0f} s)")
            return 0
        print(f"{CHECK}: FAIL, exit {status}, {shift_passed} of {len(table)} chains shift, "
              f"{order_passed} keep their order ({seconds:.0f} s)")
        return 1

    # Traded links show as one chain one shift short, whose order breaks
    # from the lost flop on, and nothing else.
    if fault == "swap":
        short = [SHIFTS.search(match.group(4)) for match in shift_failed]
        if (status != 0 and len(shift_failed) == 1 and short[0]
                and int(short[0].group(1)) == int(short[0].group(2)) - 1 and shift_passed == len(table) - 1
                and {match.group(3) for match in order_failed} <= {shift_failed[0].group(3)}):
            print(f"{CHECK}: fault seen, the swapped links fail {shift_failed[0].group(2)} ({seconds:.0f} s)")
            return 0
        print(f"{CHECK}: FAIL, the swapped links did not show as one chain one shift short, exit {status}")
        return 1

    # Exchanged flops show only in the order, at both of their places.
    bit = next(entry[0] for entry in table if entry[3].endswith(" chain 0") and not entry[3].startswith("u_port"))
    wanted = {(bit, position) for position in exchanged}
    if status != 0 and not shift_failed and shift_passed == len(table) and len(order_failed) == 1 \
            and misplaced == wanted:
        print(f"{CHECK}: fault seen, the exchanged flops fail the order of {order_failed[0].group(2)} at places "
              f"{', '.join(str(position) for _, position in sorted(misplaced))} ({seconds:.0f} s)")
        return 0
    print(f"{CHECK}: FAIL, the exchanged flops did not show at places {sorted(exchanged)} alone, "
          f"misplaced {sorted(misplaced)[:6]}, exit {status}")
    return 1


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--order", required=True, help="flops of each chain in order, from the stitch")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--dir", required=True)
    fault = parser.add_mutually_exclusive_group()
    fault.add_argument("--swap", action="store_true", help="swap two chain links first and expect the check to fail")
    fault.add_argument("--exchange", action="store_true",
                       help="exchange two flops of chain 0 first and expect the order check to fail")
    parser.add_argument("--skip", type=int, default=1000, help="scan flops passed over before the swap")
    args = parser.parse_args()

    work = Path(args.dir)
    work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    exchanged = ()
    if args.swap:
        netlist = str(work / "5_place.v")
        write_swap(args.netlist, netlist, args.skip)
    if args.exchange:
        netlist = str(work / "5_place.v")
        exchanged = write_exchange(args.netlist, netlist, read_order(args.order), args.skip)

    table = chain_table(args, netlist)
    bench = work / "scan_shift_tb.sv"
    write_bench(args, netlist, table, bench)

    files = [bench, netlist]
    if args.partition_netlist:
        files.append(args.partition_netlist)
    files += args.models
    status, lines, seconds = simulate(CHECK, "scan_shift_tb", files, work / "sim.log")
    fault = "swap" if args.swap else "exchange" if args.exchange else None
    sys.exit(judge(table, status, lines, seconds, fault, exchanged))


if __name__ == "__main__":
    main()
