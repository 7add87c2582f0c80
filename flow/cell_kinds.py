#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : cells of a level by kind, netlist against layout
# ============================================================================
"""Count the standard cells of a synthesized netlist and of a placed or
routed DEF by kind, and print them side by side.

    cell_kinds.py SYNTH.v LAYOUT.def [--out FILE]
"""

import argparse
import re
import sys

KINDS = ["flops", "clock gates", "clock cells", "hold cells", "buffers",
         "logic", "taps"]


def kind_of(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf_|clk_|sram_clkbuf_)", name):
        return "clock cells"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold cells"
    if master.startswith("BUF"):
        return "buffers"
    return "logic"


def def_cells(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1), match.group(2)))
    if not cells:
        sys.exit(f"cell_kinds: no COMPONENTS in {path}")
    return cells


def netlist_cells(path, masters):
    cells = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and (match.group(1) in masters
                          or "_ASAP7_75t_" in match.group(1)):
                cells.append((match.group(2).strip(), match.group(1)))
    if not cells:
        sys.exit(f"cell_kinds: no cells in {path}")
    return cells


def count(cells):
    counts = dict.fromkeys(KINDS + ["fill", "macros"], 0)
    for name, master in cells:
        if not master.endswith(("_L", "_SL", "_R")):
            counts["macros"] += 1
            continue
        counts[kind_of(name, master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--out")
    args = parser.parse_args()

    layout = def_cells(args.layout)
    masters = {master for _, master in layout}
    synthesized = count(netlist_cells(args.netlist, masters))
    placed = count(layout)

    lines = [f"{'kind':<14} {'netlist':>9} {'layout':>9} {'added':>9}"]
    for kind in KINDS + ["macros"]:
        lines.append(f"{kind:<14} {synthesized[kind]:>9} {placed[kind]:>9} "
                     f"{placed[kind] - synthesized[kind]:>9}")
    total_synth = sum(synthesized[kind] for kind in KINDS)
    total_placed = sum(placed[kind] for kind in KINDS)
    lines.append(f"{'total':<14} {total_synth:>9} {total_placed:>9} "
                 f"{total_placed - total_synth:>9}")
    lines.append(f"{'fill, decap':<14} {'':>9} {placed['fill']:>9}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
