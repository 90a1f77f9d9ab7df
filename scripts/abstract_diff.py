#!/usr/bin/env python3
# ============================================================================
# abstract_diff.py
# Difference of two abstract LEF views of the block
# ============================================================================

"""Compare two abstract LEF views of one macro: its size, origin and class,
every pin (direction, use and shapes by layer) and the obstructions by layer.
A difference in the outline or in any pin fails (exit 1); obstructions are
listed by layer, rectangles only in one view each, and their difference is a
figure, not a verdict. A file without the macro, or a line inside the macro
that is not understood, fails (exit 2)."""

import argparse
import sys
from collections import defaultdict

KNOWN = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "END",
         "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "DESIGNRULEWIDTH",
         "SPACING", "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
         "ANTENNAMODEL", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
         "MUSTJOIN", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
         "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXCUTCAR", "EEQ", "SOURCE", "FIXEDMASK",
         "DENSITY", "VIA", "MASK"}


class LefError(Exception):
    pass


def read_macro(path, name):
    """The macro's outline, pins and obstructions from one LEF file."""
    with open(path) as handle:
        statements = [line.split("#")[0].strip() for line in handle]
    macro = None
    pins = {}
    obs = defaultdict(list)
    header = {}
    pin = None
    layer = None
    in_obs = False
    for number, text in enumerate(statements, 1):
        if not text:
            continue
        words = text.rstrip(";").split()
        if macro is None:
            if words[:2] == ["MACRO", name]:
                macro = name
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1 and words[1] == name:
            break
        if keyword not in KNOWN:
            raise LefError(f"{path}:{number}: not understood inside MACRO {name}: {text}")
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and pin is None \
                and not in_obs:
            header[keyword] = " ".join(words[1:])
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"DIRECTION": "", "USE": "", "shapes": []}
        elif keyword == "OBS":
            in_obs = True
            pin = None
        elif keyword == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            pins[pin][keyword] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            coordinates = [word for word in words[1:] if word != "MASK"]
            shape = (layer, keyword, tuple(round(float(value), 4) for value in coordinates
                                           if value.replace(".", "", 1).lstrip("-").isdigit()))
            if in_obs:
                obs[layer].append(shape[1:])
            elif pin is not None:
                pins[pin]["shapes"].append(shape)
            else:
                raise LefError(f"{path}:{number}: a shape outside a pin or OBS: {text}")
    if macro is None:
        raise LefError(f"{path}: no MACRO {name}")
    for record in pins.values():
        record["shapes"].sort()
    return header, pins, obs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="abstract LEF of the earlier revision")
    parser.add_argument("after", help="abstract LEF of the later revision")
    parser.add_argument("--macro", default="sumbel_kou")
    args = parser.parse_args()
    try:
        header0, pins0, obs0 = read_macro(args.before, args.macro)
        header1, pins1, obs1 = read_macro(args.after, args.macro)
    except (LefError, OSError, ValueError) as error:
        print(f"abstract_diff: {error}", file=sys.stderr)
        return 2

    failures = 0
    for key in sorted(set(header0) | set(header1)):
        same = header0.get(key) == header1.get(key)
        print(f"outline {key:<9} {'same' if same else 'DIFFERS'}: {header0.get(key)!s}"
              + ("" if same else f" against {header1.get(key)!s}"))
        failures += not same
    missing = sorted(set(pins0) - set(pins1))
    added = sorted(set(pins1) - set(pins0))
    changed = sorted(name for name in set(pins0) & set(pins1) if pins0[name] != pins1[name])
    shapes = sum(len(record["shapes"]) for record in pins0.values())
    print(f"pins: {len(pins0)} and {len(pins1)}, {shapes} shapes in the first; "
          f"{len(missing)} missing, {len(added)} added, {len(changed)} changed")
    for name in missing[:20]:
        print(f"  missing {name}")
    for name in added[:20]:
        print(f"  added {name}")
    for name in changed[:20]:
        print(f"  changed {name}: {pins0[name]} against {pins1[name]}")
    failures += len(missing) + len(added) + len(changed)

    print("obstructions by layer: rectangles in each, only in the first, only in the second")
    for layer in sorted(set(obs0) | set(obs1)):
        first = set(obs0.get(layer, []))
        second = set(obs1.get(layer, []))
        print(f"  {layer:<6} {len(first):>7} {len(second):>7} {len(first - second):>7} {len(second - first):>7}")
    print(f"abstract_diff: {'outline and pins the same' if not failures else f'{failures} differences in outline or pins'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
