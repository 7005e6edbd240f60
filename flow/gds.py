# Final GDS: the routed DEF over the kit's cell layouts and the SRAM layouts, merged by KLayout.
# Run as: klayout -zz -r flow/gds.py -rd def=... -rd out=... -rd lefs="..." -rd gds="..." -rd map=...
import re

import pya

DEF = globals()["def"]
OUT = globals()["out"]
LEFS = globals()["lefs"].split()
GDS = globals()["gds"].split()
LAYER_MAP = globals()["map"]

# DEF and LEF through the kit's layer map: wires and pins on drawing (20), pin shapes also on
# the pin datatype (16) and port names as labels (5), which the decks read
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = LAYER_MAP
lefdef.read_lef_with_def = False
lefdef.lef_files = LEFS
lefdef.produce_cell_outlines = False
# Cells come as empty cells of their name, filled from the GDS files below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(DEF, options)
top = layout.top_cell()

# Block sizes from the LEF files
sizes = {}
for path in LEFS:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            name = None

# Block placements from the DEF's components
units = 1000.0
blocks = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
with open(DEF) as handle:
    for line in handle:
        found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            units = float(found.group(1))
        found = component.match(line)
        if found and found.group(2) in sizes and found.group(2).startswith("sky130_sram_"):
            blocks.append((found.group(1), found.group(2), int(found.group(3)) / units,
                           int(found.group(4)) / units, found.group(5)))

# The reader places an empty cell's mirrored or rotated instance about its origin, since it has no
# box yet, so a block in FS lands one height low. Blocks are placed again here from the DEF, with
# the box of their LEF size put at the DEF's point.
rotations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
             "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}
block_cells = set(name for _, name, _, _, _ in blocks)
for instance in list(top.each_inst()):
    if instance.cell.name in block_cells:
        instance.delete()
for inst_name, cell_name, x, y, orient in blocks:
    width, height = sizes[cell_name]
    rotation, mirror = rotations[orient]
    turn = pya.DTrans(rotation, mirror, 0.0, 0.0)
    corner = turn * pya.DBox(0.0, 0.0, width, height)
    place = pya.DTrans(rotation, mirror, x - corner.left, y - corner.bottom)
    top.insert(pya.DCellInstArray(layout.cell(cell_name).cell_index(), place))
print("placed %d blocks from the DEF" % len(blocks))

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in GDS:
    layout.read(path, merge)

# Every cell that the design places must have a layout now
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.child_instances():
        empty.append(cell.name)
if empty:
    raise SystemExit("no layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# Only the design and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(OUT)
print("wrote %s: top %s, %d cells" % (OUT, top.name, layout.cells()))
