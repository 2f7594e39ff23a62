#!/usr/bin/env python3
# Cells and flops of each unit

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def unit_of(name, split):
    """Name the unit of a cell from the path in front of its own name."""
    path = re.split(r"[./]", name.lstrip("\\"))[:-1]
    if not path:
        return "(top level)"
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in path]
    if parts[0].startswith("g_") and len(parts) > 1:
        return ".".join(parts[:2])
    if parts[0] in split and len(parts) > 1 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit in a flat netlist whose names carry unit paths.")
    parser.add_argument("netlist")
    parser.add_argument("--split", nargs="*", default=[], help="units whose own units are listed apart")
    parser.add_argument("--flat", help="summary of the flat run, printed beside the total")
    args = parser.parse_args()

    # Count the cells of each unit
    cells, flops, inverters, macros = Counter(), Counter(), Counter(), Counter()
    print(f"unit cells: reading {args.netlist}")
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            unit = unit_of(name, args.split)
            if not KIT_CELL.search(master):
                macros[unit] += 1
                continue
            cells[unit] += 1
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1
            elif master.startswith("INV"):
                inverters[unit] += 1
    if not cells:
        sys.exit(f"unit cells: no kit cell found in {args.netlist}")

    # Print the table, largest unit first
    print(f"{'unit':40} {'cells':>8} {'flops':>8} {'inverters':>10} {'macros':>7}")
    for unit, count in cells.most_common():
        print(f"{unit:40} {count:8d} {flops[unit]:8d} {inverters[unit]:10d} {macros[unit]:7d}")
    for unit in sorted(set(macros) - set(cells)):
        print(f"{unit:40} {0:8d} {0:8d} {0:10d} {macros[unit]:7d}")
    print(f"{'total':40} {sum(cells.values()):8d} {sum(flops.values()):8d} {sum(inverters.values()):10d} {sum(macros.values()):7d}")

    # Print the flat run's counts beside the total
    if args.flat:
        summary = {}
        with open(args.flat) as flat:
            for line in flat:
                words = line.split()
                if len(words) == 2:
                    summary[words[0]] = words[1]
        if "standard" not in summary or "flops" not in summary:
            sys.exit(f"unit cells: {args.flat} gives no standard cell or flop count")
        print(f"flat run: {summary['standard']} standard cells, {summary['flops']} flops ({args.flat})")


if __name__ == "__main__":
    main()
