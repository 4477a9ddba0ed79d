# Lane GDS pin shapes

import sys

import klayout.db as db

# Copy the pin shapes to the drawing datatype
# The flow writes pins on datatype 16 only, and the top's wires that end on a
# pin would otherwise stop short of the lane's metal.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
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
    print(f"lane_gds_pins: layer {layer}, {shapes.size()} pin shapes")
if copied == 0:
    sys.exit("lane_gds_pins: FAIL, no pin shape on datatype 16")
layout.write(target)
print(f"lane_gds_pins: copied {copied} shapes into {target}")
