# Check the hand-off GDS against the LEF abstract: one top cell of the block's size, and every
# pin of the LEF with its label and its shape on both the pin and the drawing datatype.
# Run as: klayout -zz -r scripts/check_gds.py -rd gds=... -rd lef=... -rd block=rpr
import re
import sys

import pya

GDS = globals()["gds"]
LEF = globals()["lef"]
BLOCK = globals().get("block", "rpr")
# sky130 layer numbers; datatypes 20 drawing, 16 pin, 5 label
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5

# pins of the LEF: {name: [(layer, box in um)]}
size = None
pins = {}
pin = None
layer = None
for line in open(LEF):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE" and size is None:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "OBS":
        pin = None
    elif pin and words[0] == "LAYER":
        layer = words[1]
    elif pin and words[0] == "RECT":
        pins[pin].append((layer, pya.DBox(*(float(value) for value in words[1:5]))))

layout = pya.Layout()
layout.read(GDS)
faults = []
tops = layout.top_cells()
if [cell.name for cell in tops] != [BLOCK]:
    faults.append("top cells %s, not %s alone" % ([cell.name for cell in tops], BLOCK))
top = layout.cell(BLOCK) if layout.has_cell(BLOCK) else None
if top is None:
    print("GDS FAIL: no cell %s" % BLOCK)
    sys.exit(1)
box = top.dbbox()
if size is None or abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
    faults.append("outline %.3f x %.3f um, the LEF's %s" % (box.width(), box.height(), size))

# labels of each metal, by name
labels = {}
for name, number in LAYERS.items():
    index = layout.find_layer(number, LABEL)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((name, shape.dtext.trans.disp))

shapes_checked = 0
for name, rects in pins.items():
    for metal, rect in rects:
        if metal not in LAYERS:
            faults.append("%s is on %s, which has no GDS layer here" % (name, metal))
            continue
        for datatype in (PIN, DRAWING):
            index = layout.find_layer(LAYERS[metal], datatype)
            region = pya.Region()
            if index is not None:
                region = pya.Region(top.begin_shapes_rec_touching(index, rect))
            wanted = pya.Region(rect.to_itype(layout.dbu))
            if not (wanted - region).is_empty():
                faults.append("%s on %s/%d does not cover the LEF's shape at %s" % (name, metal, datatype, rect))
        here = [point for label_metal, point in labels.get(name, []) if label_metal == metal and rect.contains(point)]
        if not here:
            faults.append("%s has no label on %s inside its shape at %s" % (name, metal, rect))
        shapes_checked += 1
for name in sorted(set(labels) - set(pins)):
    faults.append("label %s names no pin of the LEF" % name)

for fault in faults[:40]:
    print("  %s" % fault)
if faults:
    print("GDS FAIL: %d faults" % len(faults))
    sys.exit(1)
print("GDS PASS: top %s %.2f x %.2f um, %d pins in %d shapes labelled and drawn on datatypes %d and %d"
      % (BLOCK, box.width(), box.height(), len(pins), shapes_checked, PIN, DRAWING))
