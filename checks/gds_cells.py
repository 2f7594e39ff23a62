#!/usr/bin/env python3
# Cells of a hand-off layout

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a layout and name every placed cell without shapes.")
    parser.add_argument("layout", help="GDS file")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--allow-empty", default="", help="regular expression of the cells that the kit ships without layout")
    parser.add_argument("--require", action="append", default=[], metavar="CELL:COUNT",
                        help="a cell that the top must place COUNT times, with shapes")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.layout)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"gds: FAIL {arguments.layout} has the top cells {tops}, not {arguments.top} alone")
        sys.exit(1)
    top = layout.top_cell()

    # Count the top's instances and every placement of each cell under it
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + placements.get(index, 0) * instance.cell_inst.size()
    direct = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        direct[name] = direct.get(name, 0) + instance.cell_inst.size()
    called = top.called_cells()
    print(f"gds: {arguments.layout} defines {layout.cells()} cells; {arguments.top} holds {sum(direct.values())} instances "
          f"of {len(direct)} cells, and {len(called)} cells are placed under it")

    # Name every placed cell with no shapes in its whole hierarchy
    faults = 0
    for index in sorted(called, key=lambda index: layout.cell(index).name):
        cell = layout.cell(index)
        if not cell.bbox().empty():
            continue
        count = placements.get(index, 0)
        if arguments.allow_empty and re.fullmatch(arguments.allow_empty, cell.name):
            print(f"gds: empty {cell.name} ({count} placements): the kit ships no layout for its memories")
        else:
            print(f"gds: FAIL empty {cell.name} ({count} placements)")
            faults += 1

    # Every required block must be placed as often as the netlist has it
    for item in arguments.require:
        name, count = item.rsplit(":", 1)
        cell = layout.cell(name)
        found = direct.get(name, 0)
        if cell is None or found != int(count):
            print(f"gds: FAIL {name} has {found} instances in {arguments.top}, not {count}")
            faults += 1
        elif cell.bbox().empty():
            print(f"gds: FAIL {name} has {found} instances in {arguments.top} and no shapes")
            faults += 1
        else:
            print(f"gds: {name} has {found} instances in {arguments.top}, each of {cell.child_instances()} instances")

    if faults:
        print(f"gds: FAIL {faults} faults in {arguments.layout}")
        sys.exit(1)
    print(f"gds: PASS {arguments.layout}")


if __name__ == "__main__":
    main()
