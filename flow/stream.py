# GDS of a routed level: the DEF drawn by the platform's layer map, with the layouts of cells and blocks merged in
#
#   klayout -zz -r flow/stream.py -rd def=D -rd out=O -rd tech=LYT -rd lefs="L ..." -rd gds="G ..."
#     [-rd empty=REGEX] [-rd pins_as_metal=1]
import re
import sys

import pya

given = dict(globals())
technology = pya.Technology()
technology.load(given["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = given["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(given["def"], options)
top = layout.top_cell()

# Cells of the LEF macros, as the LEF drew them, are cleared, then filled from the GDS files, which merge by cell
# name. Via cells stay as the DEF reader made them.
macros = set()
for path in given["lefs"].split():
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
placeholders = [cell.cell_index() for cell in layout.each_cell()
                if cell.cell_index() != top.cell_index() and cell.name in macros]
for index in placeholders:
    layout.cell(index).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in given["gds"].split():
    layout.read(path, merge)

# Every cell needs a layout, except the macros that the kit ships without one
empty = re.compile(given.get("empty") or "^$")
missing = sorted(layout.cell(index).name for index in placeholders
                 if layout.cell(index).is_empty() and not empty.match(layout.cell(index).name))
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

# Pins as metal: the level's own pin shapes are copied from the pin datatype to the drawing one, so that a parent's
# wire that ends on a pin touches metal.
if given.get("pins_as_metal") == "1":
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(layout.layer(info))
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"stream: {copied} pin shapes copied to the drawing datatype")

# Cells that the top does not use (other flavours in the libraries) go.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(given["out"], writer)
print(f"stream: wrote {given['out']}, top cell {top.name}, {len(used)} cells")
