# ============================================================================
# def_to_gds.py
# KLayout stream-out of the finished DEF with cell layouts
# ============================================================================

import fnmatch
import re
import sys

import pya


def fail(message):
    print("def_to_gds: %s" % message, file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "gds_file", "tech", "lefs", "layouts"):
    if name not in globals():
        fail("missing -rd %s" % name)

# LEF paths given in full: the technology file's own paths count from the
# DEF's folder, and a missing LEF drops every via with a warning only
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# The router ends some wires with a stub of a few nm and no extension, such as
# ( 84930 * ) ( 84933 * 0 ). KLayout joins that stub to the segment before it
# and so cuts off the segment's own end extension. A stub that ends its path
# lies inside that extension, so it is dropped from a copy of the DEF before
# reading.
STUB_LIMIT = 9
stub = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)(?=\s*(?:;|NEW\s|\+))")


def drop_stub(match):
    x0, y0, x1, y1 = match.groups()
    if x1 != "*" and y1 == "*" and x0 != "*":
        length = abs(int(x1) - int(x0))
    elif y1 != "*" and x1 == "*" and y0 != "*":
        length = abs(int(y1) - int(y0))
    else:
        return match.group(0)
    if length > STUB_LIMIT:
        return match.group(0)
    return "( %s %s )" % (x0, y0)


# A stub that is a whole path becomes the same box as a patch. Half widths
# of the routing layers in DEF units (nm).
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}
lone = re.compile(r"\b(M[1-7])\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)(?=\s*(?:;|NEW\s|\+))")


def lone_box(match):
    layer, x0, y0, x1, y1 = match.groups()
    half = HALF_WIDTH[layer]
    if x1 != "*" and y1 == "*":
        step = int(x1) - int(x0)
        box = (-half, -half, step, half) if step >= 0 else (step, -half, half, half)
    elif y1 != "*" and x1 == "*":
        step = int(y1) - int(y0)
        box = (-half, -half, half, step) if step >= 0 else (-half, step, half, half)
    else:
        return match.group(0)
    if abs(step) > STUB_LIMIT:
        return match.group(0)
    return "%s ( %s %s ) RECT ( %d %d %d %d )" % ((layer, x0, y0) + box)


with open(def_file) as source:
    text = source.read()
boxed, lones = lone.subn(lone_box, text)
lones = sum(1 for _ in lone.finditer(text)) - sum(1 for _ in lone.finditer(boxed))
cleaned = stub.sub(drop_stub, boxed)
stubs = sum(1 for _ in stub.finditer(boxed)) - sum(1 for _ in stub.finditer(cleaned))
klayout_def = def_file + ".klayout.def"
with open(klayout_def, "w") as target:
    target.write(cleaned)
print("def_to_gds: %d wire end stubs dropped, %d lone stubs written as boxes" % (stubs, lones))

layout = pya.Layout()
layout.read(klayout_def, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts by name
library = pya.Layout()
for path in layouts.split():
    library.read(path)

patterns = globals().get("abstract", "").split()
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    # Via cells come with the DEF and keep their shapes
    if cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in patterns):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

layout.write(gds_file)
print("def_to_gds: wrote %s, top cell %s" % (gds_file, top.name))
