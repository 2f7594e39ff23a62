#!/usr/bin/env python3
# Pin order of a routed level

import argparse
import csv
import re
import sys

FIELDS = ["pin", "direction", "layer", "edge", "order", "x_um", "y_um"]
EDGES = ["north", "east", "south", "west"]

# Corners of a pin shape turned by the orientation of its placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pins: FAIL {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or a PINS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    # Read each pin statement, leaving out the supply pins
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    pins = []
    for statement in statements:
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        name = re.match(r"- (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not name or not direction or len(shapes) != 1 or len(places) != 1 or places[0][2] not in ORIENTATIONS:
            fail(f"{path}: pin statement not read as one placed shape: {statement[:80]}")
        layer, *box = shapes[0]
        x, y, orientation = places[0]
        turn = ORIENTATIONS[orientation]
        corners = [turn(int(box[0]), int(box[1])), turn(int(box[2]), int(box[3]))]
        xs = sorted(int(x) + corner[0] for corner in corners)
        ys = sorted(int(y) + corner[1] for corner in corners)
        pins.append({"pin": name.group(1), "direction": direction.group(1).lower(), "layer": layer, "box": xs + ys})
    return pins, die, scale


def order(pins, die, scale):
    rows = []
    for pin in pins:
        x_low, x_high, y_low, y_high = pin["box"]
        touched = [edge for edge, hit in zip(EDGES, (y_high == die[3], x_high == die[2], y_low == die[1], x_low == die[0])) if hit]
        if len(touched) != 1:
            fail(f"pin {pin['pin']} touches {len(touched)} die edges, not one")
        rows.append({
            "pin": pin["pin"],
            "direction": pin["direction"],
            "layer": pin["layer"],
            "edge": touched[0],
            "x": (x_low + x_high) / 2 / scale,
            "y": (y_low + y_high) / 2 / scale,
        })

    # Count each edge from its west or south end
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for index, row in enumerate(placed, 1):
            row["order"] = index
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return rows


def records(rows):
    return [[row["pin"], row["direction"], row["layer"], row["edge"], str(row["order"]), f"{row['x']:.3f}", f"{row['y']:.3f}"]
            for row in rows]


def read_order(path):
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    table = list(csv.reader(lines))
    if not table or table[0] != FIELDS:
        fail(f"{path} does not start with the columns {','.join(FIELDS)}")
    return {record[0]: record for record in table[1:]}


def compare(rows, path):
    committed = read_order(path)
    current = {record[0]: record for record in records(rows)}
    faults = 0
    for name in sorted(set(committed) | set(current)):
        was = committed.get(name)
        now = current.get(name)
        if was == now:
            continue
        if was is None:
            print(f"pins: FAIL {name}: in the DEF, not in {path}")
        elif now is None:
            print(f"pins: FAIL {name}: in {path}, not in the DEF")
        else:
            print(f"pins: FAIL {name}: {path} has {' '.join(was[2:5])} at ({was[5]}, {was[6]}) um, "
                  f"the DEF {' '.join(now[2:5])} at ({now[5]}, {now[6]}) um")
        faults += 1
    return faults


# Neighbouring pins on one edge and layer whose names start with the same word
def print_groups(rows):
    runs = []
    for row in rows:
        word = re.split(r"[_\[]", row["pin"])[0]
        if runs and (runs[-1]["edge"], runs[-1]["layer"], runs[-1]["word"]) == (row["edge"], row["layer"], word):
            runs[-1]["pins"].append(row)
        else:
            runs.append({"word": word, "edge": row["edge"], "layer": row["layer"], "pins": [row]})
    print(f"{'group':16} {'edge':6} {'layer':5} {'first':18} {'last':18} {'count':>5} {'span_um':>9}")
    for run in runs:
        along = "x" if run["edge"] in ("north", "south") else "y"
        first, last = run["pins"][0], run["pins"][-1]
        label = first["pin"] if len(run["pins"]) == 1 else f"{run['word']}_*"
        print(f"{label:16} {run['edge']:6} {run['layer']:5} {first['pin']:18} {last['pin']:18} {len(run['pins']):5} {last[along] - first[along]:9.3f}")


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin order of a routed level.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", help="pin order to write (CSV)")
    parser.add_argument("--check", help="committed pin order that the DEF must match")
    parser.add_argument("--groups", action="store_true", help="print the pins by group")
    arguments = parser.parse_args()

    print(f"pins: reading {arguments.def_path}")
    pins, die, scale = read_def(arguments.def_path)
    rows = order(pins, die, scale)
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pins: {len(rows)} signal pins ({counts})")

    # Write the order, with the DEF it came from
    if arguments.out:
        with open(arguments.out, "w") as target:
            target.write(f"# Generated by flow/pin_order.py from {arguments.def_path}; make pins writes it again\n")
            writer = csv.writer(target, lineterminator="\n")
            writer.writerow(FIELDS)
            writer.writerows(records(rows))
        print(f"pins: wrote {arguments.out}")

    if arguments.groups:
        print_groups(rows)

    # Name every pin that moved, appeared or went missing
    if arguments.check:
        faults = compare(rows, arguments.check)
        if faults:
            fail(f"{faults} pins differ between {arguments.check} and {arguments.def_path}, run make pins")
        print(f"pins: PASS {arguments.check} matches {arguments.def_path}")


if __name__ == "__main__":
    main()
