#!/usr/bin/env python3
"""Port paths as the flow reads them beside the sign-off's own records.

Reads the records of scripts/port_paths.tcl (the flow's corners in one
session, functional constraints) and the slack records that a sign-off run
wrote for the same database (OUT/timing/MODE/CORNER/sta.tsv). A port path is an
endpoint whose worst path, in the sign-off's record, starts at an input port
or ends at an output port. For each mode, corner and check (setup, hold) the
COUNT worst port paths of the sign-off are set beside the flow's slack on the
same endpoint; the two must name the same startpoint and agree within
TOLERANCE ps. The same figures over every port path are printed too. The
flow's repair stages time the functional period only, so the sign-off's scan
shift setup paths (10 ns period) have no reading of the flow to stand beside;
its scan shift hold paths do, since hold does not depend on the period.

Exit status 1 when a listed path differs by more than the tolerance, starts
elsewhere or is missing on one side, or when a file or a line can't be read.
"""

import argparse
import os
import sys

CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}
CHECKS = {"setup": "max", "hold": "min"}


def fail(message):
    print(f"port_paths: FAIL {message}")
    sys.exit(1)


def read_flow(path):
    """{(side, CORNER, endpoint): (slack_ps, startpoint, role)}, references"""
    if not os.path.isfile(path):
        fail(f"flow records missing: {path}")
    slacks, references = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 6:
                clock, pin, corner, early, late = fields[1:]
                references.append((clock, CORNERS.get(corner, corner), pin,
                                   float(early) * 1e3, float(late) * 1e3))
            elif fields[0] == "slack" and len(fields) == 7:
                side, role, corner, slack, end, start = fields[1:]
                key = (side, CORNERS.get(corner, corner), end)
                slacks[key] = (float(slack) * 1e3, start, role)
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not slacks:
        fail(f"{path}: no slack record")
    return slacks, references


def read_signoff(path, corner):
    """{(side, CORNER, endpoint): (slack_ps, startpoint, role, end_is_port)}, references"""
    if not os.path.isfile(path):
        fail(f"sign-off records missing: {path}")
    slacks, references = {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"{path}: unparsed slack line: {line.strip()[:80]}")
                side, role, end_port, slack, end, start = fields[1:]
                slacks[(side, corner, end)] = (float(slack) * 1e3, start, role, end_port == "1")
            elif fields[0] == "reference" and len(fields) >= 4:
                references.append((fields[1], corner, fields[2], float(fields[3]) * 1e3))
    if not slacks:
        fail(f"{path}: no slack record")
    return slacks, references


def is_port(name):
    return "/" not in name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="records of scripts/port_paths.tcl")
    parser.add_argument("--signoff", required=True,
                        help="a sign-off run's timing folder (OUT/timing)")
    parser.add_argument("--checks", nargs="+",
                        default=["func:setup", "func:hold", "shift:hold"],
                        help="the sign-off's MODE:CHECK to set beside the flow's reading")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    flow, flow_refs = read_flow(args.flow)
    misses = 0
    for corner in args.corners:
        for item in args.checks:
            mode, _, check = item.partition(":")
            if check not in CHECKS:
                fail(f"--checks {item}: not MODE:setup or MODE:hold")
            side = CHECKS[check]
            signoff, so_refs = read_signoff(
                os.path.join(args.signoff, mode, corner, "sta.tsv"), corner)
            print(f"\n== {corner} {mode} {check}")
            for clock, ref_corner, pin, early, late in flow_refs:
                if ref_corner == corner:
                    print(f"  reference {clock}: flow {pin} (early {early:.1f}, late {late:.1f} ps)")
            for clock, _, pin, mean in so_refs:
                print(f"  reference {clock}: sign-off {pin} (mean {mean:.1f} ps)")
            ports = []
            for key, (slack, start, role, end_port) in signoff.items():
                if key[0] != side or not (end_port or is_port(start)):
                    continue
                ports.append((slack, key, start, role))
            if not ports:
                print("  FAIL no port path in the sign-off's records")
                misses += 1
                continue
            ports.sort()
            worst_all = 0.0
            beyond = 0
            for slack, key, start, role in ports:
                if key in flow and flow[key][1] == start:
                    difference = abs(flow[key][0] - slack)
                    worst_all = max(worst_all, difference)
                    beyond += difference > args.tolerance
                else:
                    beyond += 1
            print(f"  {len(ports)} port paths; {beyond} apart by more than {args.tolerance:g} ps"
                  f" or starting elsewhere; largest difference {worst_all:.2f} ps")
            print(f"    {'sign-off':>9} {'flow':>9} {'diff':>7}  startpoint -> endpoint")
            for slack, key, start, role in ports[:args.count]:
                if key not in flow:
                    print(f"    {slack:9.2f} {'missing':>9} {'':>7}  {start} -> {key[2]}  MISS")
                    misses += 1
                    continue
                flow_slack, flow_start, _ = flow[key]
                difference = flow_slack - slack
                verdict = ""
                if flow_start != start:
                    verdict = f"  MISS (flow starts at {flow_start})"
                    misses += 1
                elif abs(difference) > args.tolerance:
                    verdict = "  MISS"
                    misses += 1
                print(f"    {slack:9.2f} {flow_slack:9.2f} {difference:+7.2f}  {start} -> {key[2]}{verdict}")
    if misses:
        print(f"\nport_paths: FAIL {misses} listed paths differ by more than {args.tolerance:g} ps or are missing")
        sys.exit(1)
    print(f"\nport_paths: PASS every listed path within {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
