#!/usr/bin/env python3
# ============================================================================
# gate_net_table.py
# Clock gate nets side by side from clock_net_slew.tcl tables
# ============================================================================

"""Reads the per-net tables that scripts/clock_net_slew.tcl writes (one a
database and corner, named on the command line as LABEL=PATH) and prints one
line per net driven by a clock gate: driver cell, sinks and worst sink slew
in each table, and a count of those over the limit (--limit, ps). A table
without a header, a line that does not parse, or no gate net at all stops
the script."""

import argparse
import sys


def fail(message):
    print("gate_net_table: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                for name in ("net", "master", "sinks", "worst_slew_ps"):
                    if name not in header:
                        fail("%s: no column %s" % (path, name))
                continue
            if len(fields) != len(header):
                fail("%s:%d: %d fields, header has %d" % (path, number, len(fields), len(header)))
            row = dict(zip(header, fields))
            if row["master"].startswith("ICG"):
                try:
                    rows[row["net"]] = (row["master"].replace("_ASAP7_75t_L", ""), int(row["sinks"]),
                                        float(row["worst_slew_ps"]))
                except ValueError:
                    fail("%s:%d: unparsed figures" % (path, number))
    if header is None:
        fail("%s: no header" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=PATH of a clock_net_slew.tcl table")
    parser.add_argument("--limit", type=float, default=50.0)
    parser.add_argument("--title", default="", help="a comment line printed first, e.g. the run")
    options = parser.parse_args()
    tables = []
    for entry in options.tables:
        if "=" not in entry:
            fail("%s is not LABEL=PATH" % entry)
        label, path = entry.split("=", 1)
        tables.append((label, read_table(path)))
    nets = sorted(set().union(*(rows.keys() for label, rows in tables)))
    if not nets:
        fail("no net driven by a clock gate")
    if options.title:
        print("# %s" % options.title)
    print("# gate_net_table.py: worst sink slew (ps) of each net driven by a clock gate; '-' where a table lacks the net")
    print("%-48s" % "net" + "".join(" %-22s" % label for label, rows in tables))
    over = [0] * len(tables)
    for net in nets:
        cells = []
        for index, (label, rows) in enumerate(tables):
            if net in rows:
                master, sinks, slew = rows[net]
                cells.append(" %-22s" % ("%s %d %.1f" % (master, sinks, slew)))
                if slew > options.limit:
                    over[index] += 1
            else:
                cells.append(" %-22s" % "-")
        print("%-48s" % net + "".join(cells))
    print("%-48s" % ("over %.0f ps" % options.limit) + "".join(" %-22d" % count for count in over))
    print("%-48s" % "gate nets" + "".join(" %-22d" % len(rows) for label, rows in tables))


if __name__ == "__main__":
    main()
