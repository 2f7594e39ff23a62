#!/usr/bin/env python3
# ECO region picture

import argparse
import glob
import os
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
FILLER = (243, 243, 239)
CELL = (212, 212, 208)
CELL_EDGE = (168, 168, 164)
MACRO_EDGE = (40, 40, 40)
ADDED = (40, 110, 220)
ADDED_EDGE = (15, 55, 130)
REGISTER = (240, 150, 20)
REGISTER_EDGE = (140, 80, 0)
REMOVED = (215, 25, 25)


def fail(message):
    print(f"eco picture: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Read every component of a DEF, and the connections of its nets when asked
def read_def(path, with_nets=False):
    print(f"eco picture: reading {path}")
    units = None
    declared = None
    has_nets = False
    components = {}
    nets = []
    section = None
    statement = ""
    connecting = False
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section, declared = "components", int(line.split()[1])
                elif with_nets and line.startswith("NETS "):
                    section, has_nets = "nets", True
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue

            # Join each component statement, and drop the escapes so that names match the cell list
            if section == "components":
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    fail(f"{path}: unparsed component {statement.strip()[:80]}")
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                components[match.group(1).replace("\\", "")] = (match.group(2), location)
                statement = ""
                continue

            # Keep only the connections of a net, which come before its first option
            if line.lstrip().startswith("- "):
                nets.append([])
                connecting = True
            if not connecting:
                continue
            text = re.split(r"[+;]", line, maxsplit=1)[0]
            nets[-1].extend(name.replace("\\", "") for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text) if name != "PIN")
            if "+" in line or ";" in line:
                connecting = False
    if units is None or declared is None or has_nets != with_nets:
        fail(f"{path} lacks UNITS, a COMPONENTS section or a NETS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return units, components, nets


def read_cell_list(path):
    cells = {"added": {}, "removed": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in cells:
                fail(f"{path} line {number}: unparsed line {line.strip()!r}")
            cells[words[0]][words[1].replace("\\", "")] = words[2]
    if not cells["added"]:
        fail(f"{path} lists no added cell")
    return cells


def kind_of(master):
    if master.startswith("fake"):
        return "macro"
    if "FILL" in master or "TAP" in master or "DECAP" in master:
        return "filler"
    return "cell"


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed engine after the ECO")
    parser.add_argument("--start-def", required=True, help="routed engine that the ECO started from")
    parser.add_argument("--cells", required=True, help="cells that the ECO added and removed")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--margin", type=float, default=5.0, help="um around the added cells")
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.start_def, arguments.cells):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cells = read_cell_list(arguments.cells)
    if not arguments.platform:
        fail("no platform given (--platform or PLATFORM_DIR)")
    lefs = sorted(glob.glob(arguments.platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += sorted(glob.glob(arguments.platform + "/lef/fake*.lef"))
    if not lefs:
        fail(f"no cell LEF under {arguments.platform}/lef")
    sizes = read_sizes(lefs)
    units, components, nets = read_def(arguments.def_path, with_nets=True)
    start_units, start_components, _ = read_def(arguments.start_def)
    if start_units != units:
        fail(f"the DEFs use {units} and {start_units} units per um")

    # Every listed cell must stand placed in its own DEF
    for change, layout, path in (("added", components, arguments.def_path), ("removed", start_components, arguments.start_def)):
        for name, master in cells[change].items():
            if name not in layout:
                elsewhere = components if layout is start_components else start_components
                where = "only in the other DEF" if name in elsewhere else "in neither DEF"
                fail(f"{change} cell {name} is {where}, not in {path}")
            if layout[name][0] != master or layout[name][1] is None:
                fail(f"{change} cell {name} is {layout[name][0]} {'placed' if layout[name][1] else 'unplaced'} in {path}, listed as {master}")

    # Turn a component into a box in um
    def box(master, location):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / units, y / units, x / units + width, y / units + height)

    added = {name: box(master, components[name][1]) for name, master in cells["added"].items()}
    removed = {name: box(master, start_components[name][1]) for name, master in cells["removed"].items()}

    # Frame the added cells with the margin
    left = min(item[0] for item in added.values()) - arguments.margin
    bottom = min(item[1] for item in added.values()) - arguments.margin
    right = max(item[2] for item in added.values()) + arguments.margin
    top = max(item[3] for item in added.values()) + arguments.margin
    scale = arguments.scale
    width = int(round((right - left) * scale))
    height = int(round((top - bottom) * scale))
    pixels = [bytearray(WHITE * width) for _ in range(height)]

    def span(low, high, origin, limit, flip):
        first = int(round((low - origin) * scale))
        last = int(round((high - origin) * scale))
        if flip:
            first, last = limit - last, limit - first
        return max(0, first), min(limit, last)

    def inside(item):
        return item[2] > left and item[0] < right and item[3] > bottom and item[1] < top

    def fill(item, colour):
        column_first, column_last = span(item[0], item[2], left, width, False)
        row_first, row_last = span(item[1], item[3], bottom, height, True)
        if column_last <= column_first:
            return
        run = bytes(colour) * (column_last - column_first)
        for row in range(row_first, row_last):
            pixels[row][column_first * 3:column_last * 3] = run

    def outline(item, colour, thickness=1):
        x0, y0, x1, y1 = item
        edge = thickness / scale
        for side in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
            fill(side, colour)

    # Draw the engine after the ECO, new cells apart
    macros = []
    for name, (master, location) in components.items():
        if location is None or name in added:
            continue
        item = box(master, location)
        if not inside(item):
            continue
        kind = kind_of(master)
        if kind == "macro":
            macros.append(item)
        elif kind == "filler":
            fill(item, FILLER)
        else:
            fill(item, CELL)
            outline(item, CELL_EDGE)
    for item in macros:
        outline(item, MACRO_EDGE, 2)
    registers = 0
    for name, item in added.items():
        register = is_register(cells["added"][name])
        registers += register
        fill(item, REGISTER if register else ADDED)
        outline(item, REGISTER_EDGE if register else ADDED_EDGE)

    # Outline the removed cells where they stood before the ECO
    removed_drawn = 0
    for item in removed.values():
        if inside(item):
            removed_drawn += 1
            outline(item, REMOVED)

    # Find the nearest connected cell of each added cell
    def centre(name):
        master, location = components[name]
        x0, y0, x1, y1 = box(master, location)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    nearest = {}
    for net in nets:
        members = [name for name in net if name in components]
        for name in members:
            if name not in added:
                continue
            here = centre(name)
            for other in members:
                if other != name:
                    there = centre(other)
                    distance = abs(here[0] - there[0]) + abs(here[1] - there[1])
                    nearest[name] = min(nearest.get(name, distance), distance)
    lonely = len(added) - len(nearest)

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"tEXt", b"Software\x00flow/eco_picture.py (make eco-picture)"))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))

    # Report the window, the counts and the farthest added cell
    if nearest:
        farthest = max(nearest, key=nearest.get)
        reach = f"farthest added cell {nearest[farthest]:.3f} um from its nearest connected cell ({farthest}, Manhattan, centre to centre)"
    else:
        reach = "no added cell shares a net with another cell"
    if lonely:
        reach += f", {lonely} added cells share a net with no other cell"
    print(f"eco picture: {arguments.out} {width} x {height} px, window ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um, "
          f"{len(added)} added cells drawn ({registers} registers), {removed_drawn} of {len(removed)} removed cells drawn, {reach}")


if __name__ == "__main__":
    main()
