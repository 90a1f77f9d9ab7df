# ============================================================================
# clock_layer_picture.py
# PNG of clock pieces off the clock layers
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_view  # noqa: E402


def fail(message):
    print("clock_layer_picture: %s" % message, file=sys.stderr)
    sys.exit(1)


for name in ("windows", "png_file"):
    if name not in globals():
        fail("missing -rd %s" % name)

# Drawing order and style: colour, fill, frame width, dither pattern
styles = [
    ("cell",        0xb0b0b0, False, 1, 1),
    ("power M1",    0x606060, True,  0, 9),
    ("power M2",    0x606060, True,  0, 9),
    ("power M3",    0x000000, True,  0, 0),
    ("power M4",    0x000000, True,  0, 0),
    ("power M5",    0x000000, True,  0, 0),
    ("power M6",    0x000000, True,  0, 0),
    ("power M7",    0x000000, True,  0, 0),
    ("power V",     0x000000, True,  0, 0),
    ("reserved M6", 0xffd27f, True,  0, 2),
    ("reserved M7", 0xffd27f, True,  0, 3),
    ("guide",       0x00a000, False, 1, 1),
    ("clock M1",    0x9acd32, True,  1, 0),
    ("clock M2",    0x00bfff, True,  1, 0),
    ("clock M3",    0x1e90ff, True,  1, 0),
    ("clock M4",    0xff8c00, True,  1, 0),
    ("clock M5",    0xff1493, True,  1, 0),
    ("clock M6",    0x8a2be2, True,  1, 0),
    ("clock M7",    0x4b0082, True,  1, 0),
    ("clock V",     0x000000, True,  1, 0),
    ("pin",         0xff00ff, True,  2, 0),
    ("piece",       0xff0000, False, 4, 1),
    ("label",       0x000000, False, 1, 1),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_layers")
layer_index = {}
for number, (name, colour, filled, frame, dither) in enumerate(styles, 1):
    layer_index[name] = layout.layer(number, 0, name)


def style_of(kind, layer):
    if kind == "cell":
        return "cell"
    if kind == "reserved":
        return None
    if kind == "guide":
        return "guide"
    if kind == "pin":
        return "pin"
    if kind == "piece":
        return "piece"
    if kind in ("power", "clock"):
        return "%s %s" % (kind, "V" if layer.startswith("V") else layer)
    return None


# Windows side by side, 1 um apart
window_file = windows
windows = {}
shapes = []
with open(window_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) < 7:
            fail("unparsed line: %s" % line.strip())
        index, kind, layer = words[0], words[1], words[2]
        box = [float(word) for word in words[3:7]]
        label = " ".join(words[7:])
        if kind == "window":
            windows[index] = (box, label)
        else:
            shapes.append((index, kind, layer, box, label))
if not windows:
    fail("no windows in %s" % window_file)

order = sorted(windows, key=int)
offsets = {}
x = 0.0
for index in order:
    box, label = windows[index]
    offsets[index] = (x - box[0], -box[1])
    frame = pya.DBox(x, 0, x + box[2] - box[0], box[3] - box[1])
    top.shapes(layer_index["label"]).insert(pya.DPath([frame.p1, pya.DPoint(frame.left, frame.top), frame.p2,
                                                       pya.DPoint(frame.right, frame.bottom), frame.p1], 0.02))
    net, layer, where, state = label.split("|")
    text = "%s: %s piece, %s, %s" % (index, layer, where.replace("_", " "), state.replace("_", " "))
    top.shapes(layer_index["label"]).insert(pya.DText(text, pya.DTrans(x + 0.1, box[3] - box[1] + 0.15)))
    top.shapes(layer_index["label"]).insert(pya.DText(net.replace("\\", ""), pya.DTrans(x + 0.1, -0.35)))
    x += box[2] - box[0] + 1.0

legend = ("black: VDD/VSS stacks V2-V7, M3-M7; grey: rails; clock wires M2 cyan, M3 blue, M4 orange, "
          "M5 pink, M6 violet, M7 indigo; magenta: pins; green: guides; red frame: offending piece")
top.shapes(layer_index["label"]).insert(pya.DText(legend, pya.DTrans(0.1, -0.75)))

for index, kind, layer, box, label in shapes:
    style = style_of(kind, layer)
    if style is None or style not in layer_index:
        continue
    dx, dy = offsets[index]
    top.shapes(layer_index[style]).insert(pya.DBox(box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy))
    if kind == "cell" and label.startswith(("BUF", "ICG", "CKINV")):
        top.shapes(layer_index["label"]).insert(pya.DText(label, pya.DTrans(box[0] + dx + 0.05, box[1] + dy + 0.05)))

width = int(globals().get("width", "1500"))
view, cell_view = picture_view.open_view(layout, text_size=0.12)
picture_view.add_styles(view, cell_view, [(name, colour, dither if filled else 1, frame)
                                          for name, colour, filled, frame, dither in styles])
height = int(width * (top.dbbox().height() + 0.6) / (top.dbbox().width() + 0.6))
picture_view.save(view, "clock_layer_picture", png_file, width, height, top.dbbox().enlarged(0.3, 0.3))
print("clock_layer_picture: %d windows, %d shapes, %s" % (len(windows), len(shapes), png_file))
