#!/usr/bin/env python3
# ============================================================================
# abstract_compact.py
# Compact abstract LEF for routing over the block
# ============================================================================

# Below M6 every routing layer becomes one cover of the die, open only around
# the pins on that layer, so a pin is reached from its die edge and nothing
# else of the block is seen. Cut layers V1 to V4 get no cover: a via needs
# metal on both of its layers, and the covers on M1 to M5 already refuse every
# landing from M6 down. Implant obstructions (LVTN, LVTP, SLVTN, SLVTP) are
# dropped because the router never reads them and they stay more than 2 um
# inside the die edge, so no cell of the top level comes near them.
#
# The kit sets USEMINSPACING OBS OFF, so a router spaces to a cover by its
# full width (72 nm on M4 and M5) and finds no access point on a pin at
# minimum spacing from it. The covers therefore carry DESIGNRULEWIDTH of the
# layer's minimum width. This is safe because a wire over a pin keeps the
# pin's own clearance to the block's metal.
#
# From V5 upwards the real shapes are kept, merged, less the area near a pin
# on the same layer: that area holds the pin's own wire, and as an obstruction it
# takes the pin's access points away. Around every pin the window is the
# layer's minimum spacing to the sides and the end-of-line clearance ahead of
# the ends (end-to-end spacing and the end-of-line keep-out, 48 nm on M4 to
# M7), because a wire end left at minimum spacing from the pin end still
# leaves the pin without an access point.

import argparse
import os
import re
import sys

import klayout.db as db

COVER_BELOW = "M6"
DEFAULT_TECH = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


class AbstractError(Exception):
    pass


def micron_text(value, scale):
    sign = "-" if value < 0 else ""
    value = abs(value)
    digits = len(str(scale)) - 1
    whole, fraction = divmod(value, scale)
    text = "%s%d.%0*d" % (sign, whole, digits, fraction) if digits else "%s%d" % (sign, whole)
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


# ============================================================================
# Technology and rules
# ============================================================================

def read_technology(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        name, raw = match.groups()
        body = re.sub(r'"[^"]*"', '""', raw)
        layer = {"name": name, "type": None, "direction": None, "width": None, "spacing": None, "end": None}
        for key in ("TYPE", "DIRECTION", "WIDTH", "SPACING"):
            found = re.search(r"^\s*%s\s+(\S+)\s*;" % key, body, re.M)
            if found:
                layer[key.lower()] = found.group(1)
        for key in ("width", "spacing"):
            if layer[key] is not None:
                layer[key] = float(layer[key])
        if layer["spacing"] is None:
            # M8 and M9 give their spacing in the table only
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?\bWIDTH\s+0(?:\.0*)?\s+([0-9.]+)", body, re.S)
            if table:
                layer["spacing"] = float(table.group(1))

        # Clearance ahead of a line end: end-of-line and end-to-end spacing,
        # and the forward reach of the end-of-line keep-out
        ahead = [layer["spacing"] or 0.0]
        for found in re.finditer(r"SPACING\s+([0-9.]+)\s+ENDOFLINE\s+[0-9.]+\s+WITHIN\s+[0-9.]+(?:\s+ENDTOEND\s+([0-9.]+))?", raw):
            ahead.extend(float(value) for value in found.groups() if value)
        for found in re.finditer(r"EOLKEEPOUT\s+[0-9.]+\s+EXTENSION\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)", raw):
            ahead.append(float(found.group(1)))
        layer["end"] = max(ahead)
        layers.append(layer)
    if not layers:
        raise AbstractError("%s: no layers" % path)
    return layers


def read_reserved(path):
    text = open(path).read()
    match = re.search(r"set\s+mfg_reserved_tracks\s*\{([^}]*)\}", text)
    if not match:
        raise AbstractError("no mfg_reserved_tracks table in %s" % path)
    reserved = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) == 7:
            name, direction, offset, pitch, every, width, spacing = words
            reserved[name] = {
                "direction": direction,
                "offset": float(offset),
                "step": float(pitch) * int(every),
                "half_band": float(width) / 2 + float(spacing),
            }
    if not reserved:
        raise AbstractError("empty mfg_reserved_tracks table in %s" % path)
    return reserved


# ============================================================================
# Abstract LEF reading
# ============================================================================

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$")
GEOMETRY = re.compile(r"^\s*(POLYGON|PATH|VIA|WIDTH|RECT)\b")


def read_abstract(path):
    head = []
    tail = []
    obstructions = {}
    layer_rules = {}
    order = []
    pins = {}
    scale = None
    macro = None
    size = None
    origin = (0.0, 0.0)
    pin = None
    layer = None
    section = "head"
    grid_errors = []

    def to_dbu(text, number):
        value = float(text) * scale
        rounded = int(round(value))
        if abs(value - rounded) > 1e-3:
            grid_errors.append("line %d: %s is off the %g um grid" % (number, text, 1.0 / scale))
        return rounded

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "obs":
                words = line.split()
                if not words:
                    continue
                if words[0] == "RECT":
                    match = RECT.match(line)
                    if not match or layer is None:
                        raise AbstractError("%s line %d: unread obstruction: %s" % (path, number, line.strip()))
                    obstructions[layer].append(tuple(to_dbu(value, number) for value in match.groups()))
                elif words[0] == "LAYER":
                    if len(words) < 3 or words[-1] != ";":
                        raise AbstractError("%s line %d: unread obstruction layer: %s" % (path, number, line.strip()))
                    layer = words[1]
                    if layer not in obstructions:
                        obstructions[layer] = []
                        order.append(layer)
                    layer_rules[layer] = " ".join(words[2:-1])
                elif words == ["END"]:
                    section = "tail"
                else:
                    raise AbstractError("%s line %d: obstruction statement %s is not read" % (path, number, words[0]))
                continue
            if section == "tail":
                tail.append(line)
                continue

            words = line.split()
            if words[:1] == ["DATABASE"] and len(words) >= 3:
                scale = int(words[2])
            elif words[:1] == ["MACRO"]:
                if macro is not None:
                    raise AbstractError("%s: more than one MACRO" % path)
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                size = (words[1], words[3])
            elif words[:1] == ["ORIGIN"] and macro:
                origin = (float(words[1]), float(words[2]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif pin and words[:1] == ["USE"]:
                pins[pin]["use"] = words[1]
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
                layer = None
            elif pin and GEOMETRY.match(line):
                match = RECT.match(line)
                if not match or layer is None:
                    raise AbstractError("%s line %d: pin %s shape is not read: %s" % (path, number, pin, line.strip()))
                pins[pin]["shapes"].append((layer,) + tuple(to_dbu(value, number) for value in match.groups()))
            elif macro and words == ["OBS"]:
                section = "obs"
                layer = None
                continue
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                section = "tail"
                tail.append(line)
                continue
            head.append(line)

    if scale is None:
        raise AbstractError("%s: no DATABASE MICRONS" % path)
    if macro is None or size is None:
        raise AbstractError("%s: no MACRO with a SIZE" % path)
    if section == "obs":
        raise AbstractError("%s: obstructions without END" % path)
    if grid_errors:
        raise AbstractError("%s: %d coordinates off grid, first %s" % (path, len(grid_errors), grid_errors[0]))
    ox, oy = (int(round(value * scale)) for value in origin)
    width, height = (int(round(float(value) * scale)) for value in size)
    return {
        "head": head, "tail": tail, "macro": macro, "scale": scale,
        "die": db.Box(-ox, -oy, width - ox, height - oy), "origin": (ox, oy),
        "pins": pins, "obstructions": obstructions, "layer_rules": layer_rules, "order": order,
    }


# ============================================================================
# Geometry
# ============================================================================

def region_of(boxes):
    region = db.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(db.Box(x0, y0, x1, y1))
    return region


def pin_clearance(abstract, layer, side, end):
    # Pin shapes grown by the spacing to their sides and the line-end
    # clearance ahead of their ends, cut at the die; a pin on the die edge
    # thus keeps its window open to that edge
    die = db.Region(abstract["die"])
    windows = db.Region()
    for pin in abstract["pins"].values():
        for name, x0, y0, x1, y1 in pin["shapes"]:
            if name != layer:
                continue
            if x1 - x0 < y1 - y0:
                windows.insert(db.Box(x0 - side, y0 - end, x1 + side, y1 + end))
            else:
                windows.insert(db.Box(x0 - end, y0 - side, x1 + end, y1 + side))
    return windows.merged() & die


def reserved_bands(abstract, layer, reserved):
    rule = reserved.get(layer)
    bands = db.Region()
    if not rule:
        return bands
    scale = abstract["scale"]
    die = abstract["die"]
    ox, oy = abstract["origin"]
    horizontal = rule["direction"] == "horizontal"
    # Track centres count from the block's lower-left corner
    low, high = (die.bottom + oy, die.top + oy) if horizontal else (die.left + ox, die.right + ox)
    offset = int(round(rule["offset"] * scale))
    step = int(round(rule["step"] * scale))
    half = int(round(rule["half_band"] * scale))
    centre = offset
    while centre - half < high:
        if centre + half > low:
            if horizontal:
                bands.insert(db.Box(die.left, centre - oy - half, die.right, centre - oy + half))
            else:
                bands.insert(db.Box(centre - ox - half, die.bottom, centre - ox + half, die.top))
        centre += step
    return bands


def rectangles(region):
    # Each polygon is cut both ways and the shorter list kept
    boxes = []
    for polygon in region.merged().each():
        best = None
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            pieces = polygon.decompose_trapezoids(mode)
            if best is None or len(pieces) < len(best):
                best = pieces
        for piece in best:
            if not piece.is_box():
                raise AbstractError("non-rectangular piece %s" % piece)
            boxes.append(piece.bbox())
    boxes.sort(key=lambda box: (box.left, box.bottom, box.right, box.top))
    return boxes


# ============================================================================
# Compaction
# ============================================================================

def compact(abstract, layers, clearance_of):
    names = [layer["name"] for layer in layers]
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    first_kept = names.index(COVER_BELOW) - 1
    for name in abstract["order"]:
        if name not in names:
            raise AbstractError("obstruction layer %s is not in the technology LEF" % name)

    die = db.Region(abstract["die"])
    result = {}
    notes = {}
    for index, name in enumerate(names):
        present = name in abstract["obstructions"]
        if index < first_kept:
            if name in routing:
                result[name] = die - pin_clearance(abstract, name, *clearance_of(name))
                notes[name] = "cover"
            elif present:
                notes[name] = "dropped"
            continue
        if not present:
            continue
        region = region_of(abstract["obstructions"][name]).merged()
        if name in routing:
            region = region - pin_clearance(abstract, name, *clearance_of(name))
        result[name] = region
        notes[name] = "merged"
    return result, notes


def write_abstract(path, abstract, result, layers, notes):
    scale = abstract["scale"]
    counts = {}
    with open(path, "w") as handle:
        handle.writelines(abstract["head"])
        handle.write("  OBS\n")
        for layer in layers:
            name = layer["name"]
            if name not in result:
                continue
            boxes = rectangles(result[name])
            counts[name] = len(boxes)
            if not boxes:
                continue
            if notes[name] == "cover":
                width = micron_text(int(round(layer["width"] * scale)), scale)
                handle.write("    LAYER %s DESIGNRULEWIDTH %s ;\n" % (name, width))
            else:
                handle.write("    LAYER %s ;\n" % name)
            for box in boxes:
                handle.write("     RECT  %s %s %s %s ;\n" % tuple(micron_text(value, scale) for value in
                                                               (box.left, box.bottom, box.right, box.top)))
        handle.write("  END\n")
        handle.writelines(abstract["tail"])
    return counts


# ============================================================================
# Checks of a written abstract
# ============================================================================

def check_abstract(abstract, layers, clearance_of, reserved, source=None, expected=None):
    problems = []
    names = [layer["name"] for layer in layers]
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    die = db.Region(abstract["die"])

    for name, boxes in abstract["obstructions"].items():
        if name not in names:
            problems.append("%s: not a layer of the technology LEF" % name)
            continue
        region = region_of(boxes).merged()

        # Pins clear of obstructions on their own layer
        if name in routing:
            windows = pin_clearance(abstract, name, *clearance_of(name))
            overlap = region & windows
            if not overlap.is_empty():
                box = overlap.bbox()
                problems.append("%s: obstructions within clearance of pins in %d places, first near %s %s" % (
                    name, overlap.count(), micron_text(box.left, abstract["scale"]),
                    micron_text(box.bottom, abstract["scale"])))

        # Reserved tracks open
        bands = reserved_bands(abstract, name, reserved)
        hits = region & bands
        if not hits.is_empty():
            box = hits.bbox()
            before = ""
            if source is not None and name in source["obstructions"]:
                old = region_of(source["obstructions"][name]) & bands
                before = ", %s in the input" % ("also" if not old.is_empty() else "none")
            problems.append("%s: obstructions on reserved tracks in %d places%s, first at %s %s %s %s" % (
                name, hits.count(), before, *(micron_text(value, abstract["scale"])
                                              for value in (box.left, box.bottom, box.right, box.top))))

        if not (region - die).is_empty():
            problems.append("%s: obstructions outside the die" % name)

        # Same area as intended, nothing new against the input
        if expected is not None:
            wanted = expected.get(name, db.Region())
            if not (region ^ wanted).is_empty():
                problems.append("%s: written shapes differ from the computed layer" % name)
            if names.index(name) < names.index(COVER_BELOW) - 1 and "DESIGNRULEWIDTH" not in abstract["layer_rules"][name]:
                problems.append("%s: cover without a design rule width" % name)
        if source is not None and names.index(name) >= names.index(COVER_BELOW) - 1:
            extra = region - region_of(source["obstructions"].get(name, []))
            if not extra.is_empty():
                problems.append("%s: %d shapes not in the input" % (name, extra.count()))

    if expected is not None:
        for name in expected:
            if name not in abstract["obstructions"] and not expected[name].is_empty():
                problems.append("%s: layer missing from the written abstract" % name)
    if source is not None:
        if abstract["head"] != source["head"] or abstract["tail"] != source["tail"]:
            problems.append("header, pins or trailer differ from the input")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compact abstract LEF for routing over the block")
    parser.add_argument("lef", help="abstract LEF written by write_abstract_lef")
    parser.add_argument("--out", help="compact abstract LEF to write")
    parser.add_argument("--check", action="store_true", help="check the given LEF only, write nothing")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), DEFAULT_TECH))
    parser.add_argument("--rules", required=True, help="mfg_rules.tcl with the reserved tracks")
    options = parser.parse_args()
    if not options.check and not options.out:
        parser.error("--out is required unless --check is given")

    try:
        layers = read_technology(options.tech)
        reserved = read_reserved(options.rules)
        rules = {layer["name"]: layer for layer in layers if layer["type"] == "ROUTING"}
        source = read_abstract(options.lef)

        def clearance_of(name):
            rule = rules.get(name, {})
            if rule.get("spacing") is None:
                raise AbstractError("no minimum spacing for %s in %s" % (name, options.tech))
            side = int(round(rule["spacing"] * source["scale"]))
            end = int(round(rule["end"] * source["scale"]))
            return side, end

        if options.check:
            problems = check_abstract(source, layers, clearance_of, reserved)
            for name in source["order"]:
                print("abstract_compact: %-6s %9d rectangles" % (name, len(source["obstructions"][name])))
        else:
            result, notes = compact(source, layers, clearance_of)
            counts = write_abstract(options.out, source, result, layers, notes)
            written = read_abstract(options.out)
            problems = check_abstract(written, layers, clearance_of, reserved, source, result)
            for layer in layers:
                name = layer["name"]
                if name not in notes:
                    continue
                before = len(source["obstructions"].get(name, []))
                print("abstract_compact: %-6s %9d rectangles in %7d out  %s" % (name, before, counts.get(name, 0), notes[name]))
            print("abstract_compact: total  %9d rectangles in %7d out" % (
                sum(len(boxes) for boxes in source["obstructions"].values()), sum(counts.values())))
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print("abstract_compact: FAIL %s" % error)
        return 1

    for problem in problems:
        print("abstract_compact: FAIL %s" % problem)
    if problems:
        print("abstract_compact: FAILED (%d)" % len(problems))
        return 1
    print("abstract_compact: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
