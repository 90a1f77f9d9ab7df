#!/usr/bin/env python3
# ============================================================================
# model_arcs.py
# Input transition index for a model's combinational arcs
# ============================================================================

import argparse
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);\s*$')
CHECK_TEMPLATE = re.compile(r'^\s*lu_table_template\(kou_data_transition\)\s*\{\s*$')

TEMPLATE = "kou_arc_transition_load"
COMBINATIONAL = ("combinational", "combinational_rise", "combinational_fall")


def fail(message):
    sys.exit("model_arcs: " + message)


def numbers(text):
    return [float(value) for value in text.split(",")]


def joined(values):
    return ", ".join("%.5f" % value for value in values)


# (input, output) of every combinational arc, in the model's order
def combinational_arcs(lines):
    arcs = []
    pin = related = None
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            related = None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match and match.group(1) in COMBINATIONAL:
            if related is None or " " in related:
                fail("combinational arc of %s with related pin %r" % (pin, related))
            if (related, pin) not in arcs:
                arcs.append((related, pin))
    return arcs


# {(input, output, edge): [delay at each transition less that at 0 ps]}
def read_delays(path):
    points = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                key = (row["from"], row["to"], row["edge"])
                points.setdefault(key, {})[float(row["slew"])] = float(row["arrival"])
            except (KeyError, TypeError, ValueError):
                fail("%s: unparsed row %r" % (path, row))
    slews = None
    shifts = {}
    for key, measured in points.items():
        these = sorted(measured)
        if slews is None:
            slews = these
        elif these != slews:
            fail("%s: %s measured at transitions %s, others at %s" % (path, " ".join(key), these, slews))
        if 0.0 not in measured:
            fail("%s: %s not measured at 0 ps" % (path, " ".join(key)))
        shifts[key] = [measured[slew] - measured[0.0] for slew in these if slew > 0]
    return [slew for slew in (slews or []) if slew > 0], shifts


def patch(lines, slews, shifts):
    out = []
    pin = related = timing_type = None
    loads = None
    patched = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            related = timing_type = None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match:
            timing_type = match.group(1)

        match = TABLE.match(line)
        if not match or timing_type not in COMBINATIONAL:
            out.append(line)
            continue
        indent, table, template = match.groups()
        edge = "rise" if table in ("cell_rise", "rise_transition") else "fall"
        key = (related, pin, edge)
        if key not in shifts:
            out.append(line)
            continue

        # One load index, as write_timing_model writes it
        body = lines[index:index + 3]
        if len(body) != 3 or not INDEX.match(body[0]) or not VALUES.match(body[1]) or body[2].strip() != "}":
            fail("%s of %s to %s is not a table of load alone" % (table, related, pin))
        index += 3
        these = numbers(INDEX.match(body[0]).group(1))
        if loads is None:
            loads = these
        elif these != loads:
            fail("%s of %s to %s has loads %s, other arcs %s" % (table, related, pin, these, loads))
        base = numbers(VALUES.match(body[1]).group(1))
        if len(base) != len(loads):
            fail("%s of %s to %s has %d values for %d loads" % (table, related, pin, len(base), len(loads)))

        # The input transition moves the delay and leaves the output's own
        # transition to the last stage and its load
        if table.startswith("cell_"):
            rows = [[value + shift for value in base] for shift in shifts[key]]
        else:
            rows = [base for _ in slews]
        out.append("%s%s(%s) {\n" % (indent, table, TEMPLATE))
        out.append('%s  index_1("%s");\n' % (indent, joined(slews)))
        out.append('%s  index_2("%s");\n' % (indent, joined(loads)))
        out.append('%s  values(%s);\n' % (indent, ", ".join('"%s"' % joined(row) for row in rows)))
        out.append("%s}\n" % indent)
        patched.add(key)

    unused = sorted(set(shifts) - patched)
    if unused:
        fail("%d measured arcs have no table in the model, first %s" % (len(unused), " ".join(unused[0])))
    if not patched:
        return "".join(out), 0

    # The template after the check tables' own
    text = "".join(out)
    template = ("  lu_table_template(%s) {\n    variable_1 : input_net_transition;\n"
                "    variable_2 : total_output_net_capacitance;\n" % TEMPLATE)
    template += '    index_1("%s");\n    index_2("%s");\n  }\n' % (joined(slews), joined(loads))
    lines = text.splitlines(True)
    for position, line in enumerate(lines):
        if CHECK_TEMPLATE.match(line):
            end = next((after for after in range(position, len(lines)) if lines[after].strip() == "}"), None)
            if end is None:
                break
            lines.insert(end + 1, template)
            return "".join(lines), len(patched)
    fail("no kou_data_transition template to place the arcs' template after")


def main():
    parser = argparse.ArgumentParser(description="Input transition index for a model's combinational arcs")
    sub = parser.add_subparsers(dest="command", required=True)
    arcs = sub.add_parser("arcs", help="combinational arcs of a model, one per line as input and output")
    arcs.add_argument("model")
    arcs.add_argument("output")
    apply = sub.add_parser("apply", help="write the model with the arcs indexed by input transition")
    apply.add_argument("--model", required=True)
    apply.add_argument("--delays", required=True)
    apply.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.model) as handle:
        lines = handle.readlines()
    found = combinational_arcs(lines)

    if options.command == "arcs":
        with open(options.output, "w") as handle:
            for source, target in found:
                handle.write("%s %s\n" % (source, target))
        print("model_arcs: %d combinational arcs" % len(found))
        return

    slews, shifts = read_delays(options.delays)
    text, count = patch(lines, slews, shifts)
    with open(options.output, "w") as handle:
        handle.write(text)

    # A false path in the block leaves nothing to measure, and its arc keeps
    # the load index alone
    timed = set((source, target) for source, target, edge in shifts)
    untimed = [arc for arc in found if arc not in timed]
    print("model_arcs: %d of %d combinational arcs indexed by input transition over %d transitions%s" %
          (len(timed), len(found), len(slews),
           "".join(", %s to %s not timed in the block" % arc for arc in untimed)))


if __name__ == "__main__":
    main()
