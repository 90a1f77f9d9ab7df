# ============================================================================
# layout_picture.py
# PNG of the instance boxes, one colour a unit
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_view  # noqa: E402


def fail(message):
    print("layout_picture: %s" % message, file=sys.stderr)
    sys.exit(1)


for name in ("boxes", "png_file"):
    if name not in globals():
        fail("missing -rd %s" % name)

# Unit colours
colours = {
    "die":          0x000000,
    "macro":        0x7f7f7f,
    "u_parser":     0x1f77b4,
    "u_window":     0xd62728,
    "u_merge":      0x2ca02c,
    "u_suffix_cmp": 0x9467bd,
    "u_emitter":    0xff7f0e,
    "u_apb":        0x8c564b,
    "u_batch_ctrl": 0xe377c2,
}
other_colour = 0xbcbd22

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
count = 0
with open(boxes) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 5:
            fail("unparsed line: %s" % line.strip())
        unit = words[0] if words[0] in colours else "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        box = pya.DBox(*(float(word) for word in words[1:]))
        if unit == "die":
            top.shapes(layers[unit]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1], 0.5))
        else:
            top.shapes(layers[unit]).insert(box)
        count += 1
if count < 2:
    fail("no instances in %s" % boxes)

width = int(globals().get("width", "900"))
view, index = picture_view.open_view(layout)
view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else ""
    unit = next((key for key, value in layers.items() if layout.get_info(value).layer == layer.source_layer), "other")
    layer.fill_color = colours.get(unit, other_colour)
    layer.frame_color = colours.get(unit, other_colour)
    layer.dither_pattern = 0
picture_view.save(view, "layout_picture", png_file, width, int(width / 1.4) + 20)
print("layout_picture: %d boxes, wrote %s" % (count, png_file))
