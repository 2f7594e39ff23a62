#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("R", "L", "SL")


def count_module(module, args, modules, kit_cells):
    """Standard cells of one module by flavour, and the instances of other modules."""
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    spares = 0
    macros = 0
    children = {}
    unknown = {}
    for instance in module.instances:
        match = KIT_CELL.match(instance.cell)
        if match and kit_cells and instance.cell not in kit_cells:
            unknown[instance.cell] = unknown.get(instance.cell, 0) + 1
        elif match and instance.name.startswith("spare_"):
            spares += 1
        elif match and PHYSICAL.match(match.group(1)):
            physical += 1
        elif match:
            counts[match.group(2)] += 1
        elif instance.cell in modules:
            children[instance.cell] = children.get(instance.cell, 0) + 1
        elif re.fullmatch(args.macros, instance.cell):
            macros += 1
        else:
            unknown[instance.cell] = unknown.get(instance.cell, 0) + 1
    return counts, physical, spares, macros, children, unknown


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SL"] / total if total else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    parser.add_argument("--macros", default=r"fakeram\w*|fakeregfile\w*", help="cells that are macros, not standard cells")
    parser.add_argument("--lef", action="append", default=[], help="the kit's cell LEF, to check every cell name")
    args = parser.parse_args()

    # Cell names of the kit
    kit_cells = set()
    for path in args.lef:
        try:
            with open(path) as handle:
                kit_cells.update(line.split()[1] for line in handle if line.startswith("MACRO "))
        except OSError as error:
            print(f"slvt share: FAIL {error}")
            sys.exit(1)
    if args.lef:
        print(f"slvt share: {len(kit_cells)} cell names in {len(args.lef)} LEF files")

    # Read every netlist
    modules = {}
    try:
        for path in args.netlists:
            found = netlist.read(path)
            print(f"slvt share: read {path}: modules {', '.join(found)}")
            modules.update(found)
    except (netlist.NetlistError, OSError) as error:
        print(f"slvt share: FAIL {error}")
        sys.exit(1)

    # Count each module
    results = {}
    failed = 0
    for name, module in modules.items():
        counts, physical, spares, macros, children, unknown = count_module(module, args, modules, kit_cells)
        if unknown:
            print(f"slvt share: FAIL {name} has instances of unknown cells: "
                  + ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items())))
            failed += 1
        results[name] = (counts, children)
        total, percent = share(counts)
        print(f"slvt share: {name}: {total} standard cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), "
              f"{physical} physical cells, {spares} spare cells and {macros} macros left out, SLVT {percent:.1f}%")
        if total == 0:
            print(f"slvt share: FAIL {name} has no standard cells")
            failed += 1
        elif percent > args.limit:
            print(f"slvt share: FAIL {name} SLVT share {percent:.1f}% is above {args.limit:g}%")
            failed += 1

    # Count each top with its blocks, where a block's netlist was given
    def flat(name, depth=0):
        if depth > 16:
            raise RecursionError(name)
        counts, children = results[name]
        total = dict(counts)
        for child, number in children.items():
            child_counts = flat(child, depth + 1)
            for flavour in FLAVOURS:
                total[flavour] += number * child_counts[flavour]
        return total
    used = {child for _, children in results.values() for child in children}
    for name in modules:
        if name in used or not results[name][1]:
            continue
        counts = flat(name)
        total, percent = share(counts)
        blocks = ", ".join(f"{number} x {child}" for child, number in results[name][1].items())
        print(f"slvt share: {name} with {blocks}: {total} standard cells, SLVT {counts['SL']}, {percent:.1f}%")
        if percent > args.limit:
            print(f"slvt share: FAIL {name} with its blocks: SLVT share {percent:.1f}% is above {args.limit:g}%")
            failed += 1

    if failed:
        print(f"slvt share: FAIL {failed} findings")
        sys.exit(1)
    print(f"slvt share: PASS, every share at or below {args.limit:g}%")


if __name__ == "__main__":
    main()
