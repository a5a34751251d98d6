# GDS of the routed block

import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
# The reader takes relative LEF paths from the DEF's folder, so give it absolute ones
lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_CELLS"].split()
layer_map = os.environ["GDS_LAYER_MAP"]

# Cell layouts of the kit and the SRAMs
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"def2gds: {path}: {library.cells()} cells")

# Read the DEF with the LEF abstracts, taking each master's layout from the GDS libraries
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = libraries
# Take every master from the GDS libraries: the SRAM LEFs name no FOREIGN cell, and the reader would draw their
# abstracts instead
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"def2gds: {def_file}: top cell {top.name}")

# Every placed master must come from a GDS library, not from its abstract
known = set()
for library in libraries:
    known.update(cell.name for cell in library.each_cell())
with open(def_file) as text:
    design = text.read()
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, flags=re.M))
missing = sorted(masters - known)
if missing:
    sys.exit(f"def2gds: no layout for {len(missing)} masters, such as {missing[:5]}")

# Each placed master must hold its library's layout, not an abstract: compare the hierarchy below it
for master in sorted(masters):
    ours = layout.cell(master)
    theirs = next(library.cell(master) for library in libraries if library.has_cell(master))
    if ours is None or ours.hierarchy_levels() != theirs.hierarchy_levels() or ours.bbox() != theirs.bbox():
        sys.exit(f"def2gds: {master} is not its library's layout")
print(f"def2gds: {len(masters)} masters from the GDS libraries")

# Copy the top's pin shapes onto the drawing datatype, so that wires reaching a pin from above meet metal
for layer in ("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72):
    name, number = layer
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    copied = 0
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"def2gds: {name}: {copied} pin shapes on datatype 20")

# Draw the outline as the L: the die less the notch, whose corner the hard placement blockage at the die's upper
# right corner gives
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design, flags=re.M).groups()]
blockages = design[design.index("\nBLOCKAGES"):design.index("END BLOCKAGES")] if "\nBLOCKAGES" in design else ""
notches = [[int(value) for value in corner] for corner in
           re.findall(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, flags=re.M)]
notches = [rect for rect in notches if rect[2] == die[2] and rect[3] == die[3]]
if len(notches) != 1:
    sys.exit(f"def2gds: expected one hard placement blockage at the die's upper right corner, found {len(notches)}")
left, bottom, right, upper = (round(value / 1000.0 / layout.dbu) for value in die)
notch_x, notch_y = (round(value / 1000.0 / layout.dbu) for value in notches[0][:2])
outline_layer = layout.layer(235, 4)
top.shapes(outline_layer).clear()
points = [(left, bottom), (right, bottom), (right, notch_y), (notch_x, notch_y), (notch_x, upper), (left, upper)]
top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in points]))
print(f"def2gds: outline drawn as the L, notch from ({notch_x * layout.dbu:.2f}, {notch_y * layout.dbu:.2f}) um")

layout.write(out_file)
print(f"def2gds: wrote {out_file}")
