#!/usr/bin/env python3
# ============================================================================
# model_patch.py
# Timing model margins, output arcs and supply pins
# ============================================================================

import argparse
import csv
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\((\w+)\)\s*\{\s*$')
DELAY = re.compile(r'^\s*cell_(rise|fall)\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;\s*$')
VOLTAGE = re.compile(r'^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;\s*$')

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TEMPLATE = "kou_data_transition"
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    sys.exit("model_patch: " + message)


# Inputs with check arcs and their clocks, from the model as written
def clocked_inputs(lines):
    clocks = {}
    pin = None
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(2)
            continue
        match = RELATED.match(line)
        if match and pin is not None:
            related = match.group(1)
        match = TYPE.match(line)
        if match and pin is not None and match.group(1) in CHECKS:
            if clocks.get(pin, related) != related:
                fail("input %s is checked against %s and %s" % (pin, clocks[pin], related))
            clocks[pin] = related
    return clocks


def read_table(path, key_fields, value_field):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = tuple(row[field] for field in key_fields)
            try:
                table[key] = float(row[value_field])
            except ValueError:
                fail("%s: unparsed value %r for %s" % (path, row[value_field], " ".join(key)))
    return table


# Check margins by data pin transition: {(port, edge, check): [margin, ...]}
# over one list of transitions that every check shares
def read_margins(path):
    tables = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (row["port"], row["transition"], row["check"])
            try:
                slew, margin = float(row["slew"]), float(row["margin"])
            except (KeyError, TypeError, ValueError):
                fail("%s: unparsed row %r" % (path, row))
            tables.setdefault(key, []).append((slew, margin))
    if not tables:
        fail("%s: no margins" % path)
    slews = None
    for key, points in tables.items():
        points.sort()
        these = [slew for slew, _ in points]
        if len(set(these)) != len(these):
            fail("%s: %s measured twice at one transition" % (path, " ".join(key)))
        if slews is None:
            slews = these
        elif these != slews:
            fail("%s: %s measured at transitions %s, others at %s" % (path, " ".join(key), these, slews))
    return slews, {key: [margin for _, margin in points] for key, points in tables.items()}


def joined(values):
    return ", ".join("%.5f" % value for value in values)


def patch(lines, slews, margins, arrivals, use_min):
    out = []
    pin = None
    direction = None
    related = None
    timing_type = None
    edge = None
    changed = {"setup": 0, "hold": 0, "added": 0, "output": 0, "supply": 0}
    timing_indent = None
    written = set()
    missing = []
    used = set()
    voltage = None
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1

        match = VOLTAGE.match(line)
        if match:
            voltage = float(match.group(1))

        # Supply pins become pg_pin groups
        match = PIN.match(line)
        if match and match.group(2) in SUPPLIES:
            indent, name = match.group(1), match.group(2)
            depth = 1
            while depth and index < len(lines):
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            out.append('%spg_pin("%s") {\n' % (indent, name))
            out.append("%s  voltage_name : %s;\n" % (indent, name))
            out.append("%s  pg_type : %s;\n" % (indent, SUPPLIES[name]))
            out.append("%s}\n" % indent)
            changed["supply"] += 1
            continue
        if match:
            pin = match.group(2)
            direction = None
            out.append(line)
            continue

        match = DIRECTION.match(line)
        if match:
            direction = match.group(1)
        if TIMING.match(line):
            related = timing_type = edge = None
            timing_indent = line[:len(line) - len(line.lstrip())]
            written = set()

        # A transition that the model left without a check gets one
        if (timing_type in CHECKS and direction == "input" and line.rstrip() == timing_indent + "}"):
            check = CHECKS[timing_type]
            for transition in ("rise", "fall"):
                key = (pin, transition, check)
                if key in margins and transition not in written:
                    used.add(key)
                    out.append('%s  %s_constraint(%s) {\n' % (timing_indent, transition, TEMPLATE))
                    out.append('%s    index_1("%s");\n' % (timing_indent, joined(slews)))
                    out.append('%s    values("%s");\n' % (timing_indent, joined(margins[key])))
                    out.append("%s  }\n" % timing_indent)
                    changed["added"] += 1
            timing_type = None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group(2)
            if timing_type in CHECKS and direction == "input":
                if match.group(3) != "scalar":
                    fail("%s %s check is a %s table, not the scalar that write_timing_model writes"
                         % (pin, timing_type, match.group(3)))
                line = "%s%s_constraint(%s) {\n" % (match.group(1), edge, TEMPLATE)
        match = DELAY.match(line)
        if match:
            edge = match.group(1)

        match = VALUES.match(line)
        if match and pin is not None and edge is not None:
            if timing_type in CHECKS and direction == "input":
                check = CHECKS[timing_type]
                key = (pin, edge, check)
                if key not in margins:
                    missing.append("%s %s %s" % key)
                else:
                    used.add(key)
                    written.add(edge)
                    indent = match.group(1)[:len(match.group(1)) - len(match.group(1).lstrip())]
                    out.append('%sindex_1("%s");\n' % (indent, joined(slews)))
                    line = "%s%s%s" % (match.group(1), joined(margins[key]), match.group(3))
                    changed[check] += 1
            elif timing_type == "rising_edge" and direction == "output" and use_min:
                longest = arrivals.get((pin, edge, "max"))
                shortest = arrivals.get((pin, edge, "min"))
                if longest is None or shortest is None:
                    missing.append("%s %s arrival" % (pin, edge))
                else:
                    shift = shortest - longest
                    values = [float(value) + shift for value in match.group(2).split(",")]
                    line = "%s%s%s" % (match.group(1), ",".join("%.5f" % value for value in values), match.group(3))
                    changed["output"] += 1
            edge = None
        out.append(line)

    if missing:
        fail("no measured figure for %d arcs, first %s" % (len(missing), missing[0]))
    unused = sorted(set(margins) - used)
    if unused:
        fail("%d measured margins have no arc in the model, first %s" % (len(unused), " ".join(unused[0])))
    if changed["supply"] != len(SUPPLIES):
        fail("found %d of the supply pins %s" % (changed["supply"], " ".join(SUPPLIES)))
    if voltage is None:
        fail("no nom_voltage in the model")

    # Supply voltages and the check template after the library's units
    text = "".join(out)
    maps = "  voltage_map(VDD, %.2f);\n  voltage_map(VSS, 0.00);\n" % voltage
    maps += ("  /* Input checks are tables of the data pin's transition. Each clock pin\n"
             "     drives the block's own clock tree, whose first buffer sets the\n"
             "     transition at every register, so the checks have no index of the\n"
             "     clock pin's transition. */\n")
    maps += "  lu_table_template(%s) {\n    variable_1 : constrained_pin_transition;\n" % TEMPLATE
    maps += '    index_1("%s");\n  }\n' % joined(slews)
    text, count = re.subn(r'(\n\s*nom_voltage\s*:[^\n]*\n)', lambda found: found.group(1) + maps, text, count=1)
    if count != 1:
        fail("could not place the voltage maps")
    return text, changed


def main():
    parser = argparse.ArgumentParser(description="Timing model margins, output arcs and supply pins")
    sub = parser.add_subparsers(dest="command", required=True)
    ports = sub.add_parser("ports", help="clocked inputs of a model, one per line with its clock")
    ports.add_argument("model")
    ports.add_argument("output")
    apply = sub.add_parser("apply", help="write the patched model")
    apply.add_argument("--model", required=True)
    apply.add_argument("--margins", required=True)
    apply.add_argument("--arrivals", required=True)
    apply.add_argument("--shortest-outputs", action="store_true",
                       help="clocked outputs take their shortest path, for the hold corner")
    apply.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.model) as handle:
        lines = handle.readlines()

    if options.command == "ports":
        clocks = clocked_inputs(lines)
        if not clocks:
            fail("no clocked inputs in %s" % options.model)
        with open(options.output, "w") as handle:
            for pin in sorted(clocks):
                handle.write("%s %s\n" % (pin, clocks[pin]))
        print("model_patch: %d clocked inputs" % len(clocks))
        return

    slews, margins = read_margins(options.margins)
    arrivals = read_table(options.arrivals, ("port", "transition", "path_delay"), "arrival")
    text, changed = patch(lines, slews, margins, arrivals, options.shortest_outputs)
    with open(options.output, "w") as handle:
        handle.write(text)
    print("model_patch: %d setup and %d hold tables over %d transitions, %d checks added, %d output tables, %d supply pins" %
          (changed["setup"], changed["hold"], len(slews), changed["added"], changed["output"], changed["supply"]))


if __name__ == "__main__":
    main()
