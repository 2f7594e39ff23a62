# GDS merge of a routed DEF

import os
import re
import sys

import pya


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return os.path.abspath(path)


platform_dir = os.environ["PLATFORM_DIR"]
def_path = readable(os.environ["GDS_DEF"])
out_path = os.environ["GDS_OUT"]
lef_paths = [readable(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = [readable(path) for path in os.environ["GDS_CELLS"].split()]
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

# Read the DEF with the platform's layer map, the cells as empty references
# The technology's LEF paths count from the DEF's folder, so every LEF is
# given here with its full path instead.
technology = pya.Technology()
technology.load(readable(f"{platform_dir}/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"the DEF gives {len(top_cells)} top cells")
top = top_cells[0]
print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# Fill the cells from the blocks' and the kit's layouts
# A cell filled from an earlier file keeps that layout, so a block's copy
# of a kit cell never doubles its shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds:
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a unit of {source.dbu} um, the DEF {layout.dbu} um")
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not place
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)

# Every placed cell needs a layout, except the memories that have none
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
            continue
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
for index in top.called_cells():
    layout.cell(index).ghost_cell = False

# Draw the ports' pin shapes as metal too
# The pins come on datatype 251 only, and a wire of the level above that
# ends on a pin would otherwise meet no metal.
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 251:
        continue
    pins = top.shapes(layout.layer(info.layer, 251))
    drawn = layout.find_layer(info.layer, 0)
    metal = top.shapes(drawn if drawn is not None else layout.layer(info.layer, 0))
    for shape in pins.each():
        metal.insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes drawn as metal")

# Write without the time of writing, so that a rebuild gives the same file
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_path, options)
print(f"gds: wrote {out_path}, {len(top.called_cells())} cells under {top.name}")
