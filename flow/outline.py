#!/usr/bin/env python3
# Cell and macro area of a netlist

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEF_PATTERNS = ["fakeram*.lef", "fakeregfile*.lef"]
KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def fail(message):
    print(f"outline: FAIL {message}")
    sys.exit(1)


# Read every macro of a LEF with its size and class
def read_lef(path, masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()

        # Drop the pin and obstruction blocks, whose lines are not the macro's own
        body = re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
        body = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", body, flags=re.M | re.S)
        size = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
        kind = re.findall(r"^\s*CLASS\s+(\w+)", body, re.M)
        if len(size) != 1 or len(kind) != 1:
            fail(f"{path}: macro {name} has {len(size)} SIZE and {len(kind)} CLASS statements, not one of each")
        width, height = (Decimal(value) for value in size[0])
        entry = (width * height, kind[0])
        if name in masters and masters[name] != entry:
            fail(f"{path}: macro {name} differs from its earlier definition")
        masters[name] = entry
        found += 1
    if found == 0:
        fail(f"{path} defines no macro")
    return found


def read_kit(lef_dir):
    if not lef_dir.is_dir():
        fail(f"no LEF folder at {lef_dir}")
    masters = {}
    paths = [lef_dir / name for name in CELL_LEFS]
    for pattern in MACRO_LEF_PATTERNS:
        matches = sorted(lef_dir.glob(pattern))
        if not matches:
            fail(f"no {pattern} in {lef_dir}")
        paths += matches
    for path in paths:
        read_lef(path, masters)
    print(f"outline: {len(masters)} masters from {len(paths)} LEFs in {lef_dir}")
    return masters


# Read the flop to scan flop map of the swap stage
def read_scan_swap(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.findall(r"^\s*set\s+scan_swap\s+\{([^}]*)\}", text, re.M)
    if len(match) != 1:
        fail(f"{path} sets scan_swap {len(match)} times, not once")
    words = match[0].split()
    if not words or len(words) % 2:
        fail(f"{path}: scan_swap is not a list of flop and scan flop pairs")
    return dict(zip(words[0::2], words[1::2]))


def tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


# Count the instances of a flat structural netlist by master
def read_netlist(path):
    stream = tokens(path)
    modules = []
    instances = Counter()
    current = None

    def take(expected=None):
        item = next(stream, None)
        if item is None:
            fail(f"{path}: ends inside {'module ' + current if current else 'the file'}")
        if expected and item[1] != expected:
            fail(f"{path}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        return item

    def skip_group(opening, closing):
        depth = 1
        while depth:
            value = take()[1]
            depth += (value == opening) - (value == closing)

    def skip_statement():
        while True:
            kind, value, line = take()
            if value == ";":
                return
            if kind not in ("name", "escaped", "number", "symbol") or value in ("module", "endmodule"):
                fail(f"{path}:{line}: unexpected {value!r} in a statement")

    for kind, value, line in stream:
        if current is None:
            if value != "module":
                fail(f"{path}:{line}: expected module, found {value!r}")
            current = take()[1]
            modules.append(current)
            following = take()[1]
            if following == "(":
                skip_group("(", ")")
                take(";")
            elif following != ";":
                fail(f"{path}:{line}: module {current} header not read")
            continue
        if value == "endmodule":
            current = None
        elif value in DECLARATIONS or value == "assign":
            skip_statement()
        elif kind in ("name", "escaped"):
            master = value
            name_kind, name, name_line = take()
            if name == "#":
                take("(")
                skip_group("(", ")")
                name_kind, name, name_line = take()
            if name_kind not in ("name", "escaped"):
                fail(f"{path}:{name_line}: instance of {master} has no name")
            take("(")
            skip_group("(", ")")
            take(";")
            instances[master] += 1
        else:
            fail(f"{path}:{line}: unexpected {value!r} in module {current}")
    if current is not None:
        fail(f"{path}: module {current} has no endmodule")
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and only a flat netlist of one is read")
    defined = sorted(set(modules) & set(instances))
    if defined:
        fail(f"{path} instantiates its own module {defined[0]}")
    return modules[0], instances


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    root = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="Print the cell area of a netlist with every flop counted as its scan twin, and its macro area.")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"), help="kit LEF folder")
    parser.add_argument("--settings", default=str(root / "engine" / "settings.tcl"), help="settings that hold scan_swap")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened partition, counted apart")
    arguments = parser.parse_args()

    masters = read_kit(Path(arguments.lef_dir))
    twin = read_scan_swap(arguments.settings)
    print(f"outline: reading {arguments.netlist}")
    module, instances = read_netlist(arguments.netlist)

    # Stop on any master the LEFs do not define
    unknown = sorted(master for master in instances if master not in masters and master not in arguments.block)
    if unknown:
        count = sum(instances[master] for master in unknown)
        fail(f"masters not in the LEFs, {count} instances: {', '.join(unknown[:5])}")

    # Sum cells and macros, each flop at the area of its scan twin
    cell_count = macro_count = swapped = 0
    cell_area = own_area = macro_area = Decimal(0)
    no_twin = Counter()
    blocks = Counter()
    for master, count in sorted(instances.items()):
        if master in arguments.block:
            blocks[master] += count
            continue
        area, kind = masters[master]
        if kind == "BLOCK":
            macro_area += area * count
            macro_count += count
            continue
        own_area += area * count
        cell_count += count
        match = KIT_CELL.match(master)
        if match and match.group(1) in twin:
            scan_master = f"{twin[match.group(1)]}_{match.group(2)}"
            if scan_master not in masters:
                fail(f"scan twin {scan_master} of {master} is not in the LEFs")
            area = masters[scan_master][0]
            swapped += count
        elif SEQUENTIAL.match(master) and not master.startswith("SDF"):
            no_twin[master] += count
        cell_area += area * count
    if no_twin:
        fail(f"{sum(no_twin.values())} sequential cells have no scan twin ({', '.join(sorted(no_twin))}), and the scan swap stage stops on them")
    if cell_count == 0:
        fail(f"{arguments.netlist} holds no standard cell")

    print(f"outline: module {module}, {swapped} flops counted as scan flops, {own_area:.1f} um2 before the swap")
    for master, count in sorted(blocks.items()):
        print(f"outline: {count} instances of {master} counted apart")
    print(f"netlist: {cell_count} cells, {cell_area:.1f} um2 with scan flops, {macro_count} macros, {macro_area:.1f} um2")


if __name__ == "__main__":
    main()
