#!/usr/bin/env python3
# ============================================================================
# reserved_track_drc.py
# The kit's M6 and M7 rules over the block's layout with a chip wire on every
# reserved track
# ============================================================================

# The chip routes its own wires on the reserved tracks over the block. The
# route over the abstract (part 5 of the top-level read) judges them by the
# router's rules only. Here the kit's KLayout deck judges them on the real
# layout: the package's GDS is read twice, as it is and with a wire of the
# layer's width along every reserved M6 and M7 track across the die, and the
# deck's sections for M6, M7, V6 and V7 run on both. A marker that the wires
# add is a place where the chip cannot use that reserved track as it stands.
#
# The deck is read where the kit installs it, at run time, and only its
# set-up and those four sections are kept; nothing of it is copied into the
# project. Exit status 1 on any marker that the wires add, and on anything
# that could not run or be read.

import argparse
import collections
import html
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import abstract_compact

SECTIONS = ("M6", "M7", "V6", "V7")
DECK = "platforms/asap7/drc/asap7.lydrc"


class DeckError(Exception):
    pass


def deck_text(path):
    # The DSL text of the kit's macro file, set-up and the chosen sections
    raw = open(path).read()
    match = re.search(r"<text>(.*)</text>", raw, re.S)
    if not match:
        raise DeckError("%s: no <text> element" % path)
    lines = html.unescape(match.group(1)).split("\n")
    headings = [index for index, line in enumerate(lines) if re.match(r"^###\s+\S", line)]
    if not headings:
        raise DeckError("%s: no rule sections" % path)
    setup = lines[:headings[0]]
    sections = {}
    for position, start in enumerate(headings):
        name = lines[start].split()[1]
        end = headings[position + 1] if position + 1 < len(headings) else len(lines)
        # A section ends at the next heading or at a rule of '#' signs
        for index in range(start + 1, end):
            if re.match(r"^#{20,}", lines[index]):
                end = index
                break
        sections[name] = lines[start:end]
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise DeckError("%s: no section for %s" % (path, ", ".join(missing)))
    layers = {}
    for line in setup:
        found = re.match(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line)
        if found:
            layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return setup, sections, layers


def write_deck(path, setup, sections, threads):
    text = []
    for line in setup:
        text.append(re.sub(r"^threads\(\d+\)", "threads(%d)" % threads, line))
    for name in SECTIONS:
        text.extend(sections[name])
    with open(path, "w") as writer:
        writer.write("\n".join(text) + "\n")


def add_wires(source, target, die, reserved, widths, layers):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DeckError("%s has %d top cells, one expected" % (source, len(tops)))
    top = tops[0]
    scale = 1.0 / layout.dbu
    width_x, width_y = die
    counts = collections.Counter()
    for name, rule in sorted(reserved.items()):
        key = name.lower()
        if key not in layers:
            raise DeckError("the deck names no input layer for %s" % name)
        index = layout.layer(*layers[key])
        half = widths[name] / 2.0
        position = rule["offset"]
        limit = width_y if rule["direction"] == "horizontal" else width_x
        while position <= limit + 1e-9:
            if rule["direction"] == "horizontal":
                box = (0.0, position - half, width_x, position + half)
            else:
                box = (position - half, 0.0, position + half, width_y)
            top.shapes(index).insert(db.Box(*[int(round(value * scale)) for value in box]))
            counts[name] += 1
            position += rule["step"]
    layout.write(target)
    return counts


def run_deck(deck, gds, report, log):
    # KLayout resolves a relative report path against the layout's folder
    report = os.path.abspath(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=%s" % os.path.abspath(gds), "-rd", "report_file=%s" % report]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        raise DeckError("klayout stopped (exit %d) on %s, see %s" % (status, gds, log))


def markers(report):
    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    rules = [] if categories is None else [element.findtext("name") or "" for element in categories.findall("category")]
    if not rules or "" in rules:
        raise DeckError("%s lists no rules" % report)
    found = collections.defaultdict(set)
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = tuple(value.text for value in item.iter("value"))
        if not rule or not values:
            raise DeckError("%s: unreadable marker" % report)
        found[rule].add(values)
    return [rule.strip("'") for rule in rules], found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the block's layout (the package's GDS)")
    parser.add_argument("--lef", required=True, help="the package's abstract, for the die size")
    parser.add_argument("--rules", required=True, help="mfg_rules.tcl with the reserved tracks")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(options.lef).read(), re.M)
        if not size:
            raise DeckError("%s: no SIZE" % options.lef)
        die = (float(size.group(1)), float(size.group(2)))
        reserved = abstract_compact.read_reserved(options.rules)
        technology = abstract_compact.read_technology(os.path.join(options.flow_home, abstract_compact.DEFAULT_TECH))
        widths = {layer["name"]: layer["width"] for layer in technology if layer["name"] in reserved}
        if set(widths) != set(reserved) or None in widths.values():
            raise DeckError("the technology LEF gives no width for %s" % ", ".join(sorted(reserved)))

        setup, sections, layers = deck_text(os.path.join(options.flow_home, DECK))
        deck = os.path.join(options.out, "reserved_sections.drc")
        write_deck(deck, setup, sections, options.threads)
        wired = os.path.join(options.out, "with_reserved_wires.gds")
        counts = add_wires(options.gds, wired, die, reserved, widths, layers)

        results = {}
        for name, gds in (("block", os.path.abspath(options.gds)), ("wired", wired)):
            report = os.path.join(options.out, name + ".lyrdb")
            run_deck(deck, gds, report, os.path.join(options.out, name + ".log"))
            results[name] = markers(report)
    except (DeckError, abstract_compact.AbstractError, OSError, ValueError, ElementTree.ParseError) as error:
        print("reserved_track_drc: FAIL %s" % error)
        return 1

    rules_run, block = results["block"]
    _, wired_markers = results["wired"]
    print("reserved_track_drc: die %.3f x %.3f um, wires added: %s" % (
        die[0], die[1], ", ".join("%d on %s" % (count, name) for name, count in sorted(counts.items()))))
    print("reserved_track_drc: %d rules of the sections %s" % (len(rules_run), " ".join(SECTIONS)))
    print("%-16s %8s %8s %8s" % ("rule", "block", "wired", "added"))
    added_total = 0
    added = {}
    for rule in sorted(set(block) | set(wired_markers)):
        new = wired_markers.get(rule, set()) - block.get(rule, set())
        added[rule] = new
        added_total += len(new)
        print("%-16s %8d %8d %8d" % (rule, len(block.get(rule, ())), len(wired_markers.get(rule, ())), len(new)))
    for rule, new in sorted(added.items()):
        for values in sorted(new)[:20]:
            print("  added %s %s" % (rule, " ".join(values)))
    if added_total:
        print("reserved_track_drc: FAIL the wires on the reserved tracks add %d markers" % added_total)
        return 1
    print("reserved_track_drc: PASS the wires on the reserved tracks add no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
