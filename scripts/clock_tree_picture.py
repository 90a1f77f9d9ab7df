# ============================================================================
# clock_tree_picture.py
# PNG of the upper clock tree by layer
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_view  # noqa: E402


def fail(message):
    print("clock_tree_picture: %s" % message, file=sys.stderr)
    sys.exit(1)


for name in ("tree", "png_file", "die"):
    if name not in globals():
        fail("missing -rd %s" % name)

# Lower layers drawn last and wider, so that every piece off M6/M7 shows
styles = [
    ("die", 0x000000, False, 1),
    ("M7",  0xc8b8e8, True,  0),
    ("M6",  0xa8c8f0, True,  0),
    ("M5",  0xff1493, True,  3),
    ("M4",  0xff8c00, True,  3),
    ("M3",  0x1e90ff, True,  3),
    ("M2",  0x00bfff, True,  3),
    ("M1",  0x9acd32, True,  3),
    ("label", 0x000000, False, 1),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layer_index = {}
for number, (name, colour, filled, frame) in enumerate(styles, 1):
    layer_index[name] = layout.layer(number, 0, name)

die_box = [float(value) for value in die.split(",")]
if len(die_box) != 4:
    fail("die wants x0,y0,x1,y1 in um, got %s" % die)
top.shapes(layer_index["die"]).insert(pya.DBox(*die_box))

counts = {}
with open(tree) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 6:
            fail("unparsed line: %s" % line.strip())
        kind, layer = words[0], words[1]
        if kind == "via":
            continue
        if layer not in layer_index:
            fail("unknown layer %s" % layer)
        box = [float(word) for word in words[2:6]]
        top.shapes(layer_index[layer]).insert(pya.DBox(*box))
        counts[layer] = counts.get(layer, 0) + 1
if not counts:
    fail("no clock shapes in %s" % tree)

legend = "clock wires above the leaf level: M7 lilac, M6 light blue, M5 pink, M4 orange, M3 blue, M2 cyan (drawn wide)"
top.shapes(layer_index["label"]).insert(pya.DText(legend, pya.DTrans(die_box[0], die_box[1] - 4)))

width = int(globals().get("width", "1600"))
view, cell_view = picture_view.open_view(layout, text_size=3)
picture_view.add_styles(view, cell_view, [(name, colour, 0 if filled else 1, frame)
                                          for name, colour, filled, frame in styles])
height = int(width * (top.dbbox().height() + 10) / (top.dbbox().width() + 10))
picture_view.save(view, "clock_tree_picture", png_file, width, height, top.dbbox().enlarged(5, 5))
print("clock_tree_picture: %s, %s" % (png_file, ", ".join("%s %d" % item for item in sorted(counts.items()))))
