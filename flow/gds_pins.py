import pya

# The merge puts the top's pin shapes on datatype 16 alone. The deck and a
# parent's wires look for metal on drawing (20), so each pin is copied there.
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for gds_layer in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(gds_layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(gds_layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

if copied == 0:
    raise RuntimeError("gds pins: no pin shapes on datatype 16 in " + top.name)
print(f"gds pins: {copied} pin shapes copied to drawing")
layout.write(output)
