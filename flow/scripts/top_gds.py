# Top GDS pins, fill and merge check

import re
import sys

import klayout.db as db

# Metal fill layers of the kit
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}

source, target, def_file, macros = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"top_gds: read {source}, top cell {top.name}")

# Check that every macro was merged with its own layout
# A macro whose GDS was not found is left as an empty cell, and the merge only warns.
faults = 0
for name in macros:
    cell = layout.cell(name)
    if cell is None:
        print(f"top_gds: FAIL, no cell {name}")
        faults += 1
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    shapes = sum(1 for index in layout.layer_indexes() if not cell.bbox(index).empty())
    print(f"top_gds: {name}: {placed} placed, drawn on {shapes} layers")
    if placed == 0 or shapes == 0:
        print(f"top_gds: FAIL, {name} is not placed or has no layout")
        faults += 1
if faults:
    sys.exit(1)

# Copy the top's pin shapes to the drawing datatype
# The flow writes pins on datatype 16 only, which the DRC deck does not take as metal.
copied = 0
for layer in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    shapes = top.shapes(pin)
    for shape in shapes.each():
        top.shapes(drawing).insert(shape)
        copied += 1
    print(f"top_gds: layer {layer}, {shapes.size()} pin shapes")
if copied == 0:
    sys.exit("top_gds: FAIL, no pin shape on datatype 16")

# Draw the metal fill of the DEF
# The merge writes no shapes for the DEF's FILLS section, which holds the density fill.
fill = re.compile(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
declared = 0
drawn = {}
with open(def_file) as lines:
    inside = False
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            if units != round(1 / layout.dbu):
                sys.exit(f"top_gds: FAIL, the DEF has {units} units a micron and the GDS {round(1 / layout.dbu)}")
        if line.startswith("FILLS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END FILLS"):
            break
        if not inside:
            continue
        match = fill.match(line)
        if not match or match.group(1) not in FILL_LAYERS:
            sys.exit(f"top_gds: FAIL, fill line not understood: {line.strip()}")
        name = match.group(1)
        index = layout.layer(*FILL_LAYERS[name])
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        top.shapes(index).insert(db.Box(x0, y0, x1, y1))
        drawn[name] = drawn.get(name, 0) + 1
for name, count in sorted(drawn.items()):
    print(f"top_gds: {name} fill, {count} shapes on {FILL_LAYERS[name][0]}/{FILL_LAYERS[name][1]}")
if sum(drawn.values()) != declared:
    sys.exit(f"top_gds: FAIL, {sum(drawn.values())} fill shapes drawn of {declared} in the DEF")

layout.write(target)
print(f"top_gds: copied {copied} pin shapes, drew {declared} fill shapes, wrote {target}")
