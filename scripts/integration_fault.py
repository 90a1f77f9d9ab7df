#!/usr/bin/env python3
# ============================================================================
# integration_fault.py
# Integration check run on an abstract with a seeded fault
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def seed(source, target, pin, fault):
    # Copies the LEF with one pin removed or its direction flipped
    flip = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
    found = False
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
                found = True
            if inside:
                if words[:2] == ["END", pin]:
                    inside = False
                    if fault == "remove":
                        continue
                if fault == "remove":
                    continue
                if words and words[0] == "DIRECTION":
                    line = line.replace(words[1], flip[words[1]])
            writer.write(line)
    if not found:
        raise SystemExit("pin %s not found in %s" % (pin, source))


def seed_table(source, target, pin, shift):
    # Copies the Liberty with the pin's setup check tables moved by shift ps
    header = re.compile(r'^\s*pin\("%s"\)\s*\{\s*$' % re.escape(pin))
    values = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
    inside = setup = False
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if header.match(line):
                inside = True
            elif inside and re.match(r'^\s*pin\(', line):
                inside = False
            if inside and re.match(r"^\s*timing\(\)", line):
                setup = False
            if inside and re.match(r"^\s*timing_type\s*:\s*setup_rising\s*;", line):
                setup = True
            match = values.match(line)
            if inside and setup and match:
                numbers = [float(value) + shift for value in match.group(2).split(",")]
                line = "%s%s%s" % (match.group(1), ", ".join("%.5f" % value for value in numbers), match.group(3))
                moved += 1
            writer.write(line)
    if not moved:
        raise SystemExit("no setup check table of %s in %s" % (pin, source))
    return moved


def table_fault(options):
    # The mode's SS model with one input's setup tables moved by more than
    # the tolerance: part 4 must fail in that mode and name that input
    package = os.path.join(os.path.abspath(options.out), "package")
    os.makedirs(package, exist_ok=True)
    seeded = options.block + ("_ss.lib" if options.mode == "func" else "_%s_ss.lib" % options.mode)
    for suffix in (".v", ".lef", "_ss.lib", "_ff.lib", "_shift_ss.lib", "_shift_ff.lib"):
        link = os.path.join(package, options.block + suffix)
        if os.path.lexists(link):
            os.remove(link)
        if options.block + suffix != seeded:
            os.symlink(os.path.join(os.path.abspath(options.package), options.block + suffix), link)
    moved = seed_table(os.path.join(options.package, seeded), os.path.join(package, seeded),
                       options.pin, options.table_shift)
    if not options.db or not options.spef:
        raise SystemExit("the table fault times the routed block: give --db and --spef")
    command = [sys.executable, os.path.join(SCRIPTS, "integration_check.py"), "--package", package,
               "--block", options.block, "--out", os.path.join(options.out, "check"),
               "--rules", options.rules, "--repo", options.repo, "--parts", "3,4", "--modes", options.mode,
               "--db", options.db, "--spef", options.spef]
    environment = dict(os.environ)
    environment["INTEGRATION_THREADS"] = options.threads
    status = subprocess.call(command, env=environment)
    report = open(os.path.join(options.out, "check", "integration_report.txt")).read()
    named = re.search(r"^\s+%s \S+ setup %s: model" % (options.mode, re.escape(options.pin)), report, re.M) is not None
    print("fault table of %s in %s mode (%s): %d setup tables moved by %+g ps, check exit status %d, port named in the report: %s"
          % (options.pin, options.mode, seeded, moved, options.table_shift, status, "yes" if named else "no"))
    if status == 1 and named:
        print("fault case PASSED: the check failed on the seeded fault")
        return 0
    print("fault case FAILED: the check did not catch the seeded fault")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--block", default="sumbel_kou")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--repo", default=os.path.dirname(SCRIPTS))
    parser.add_argument("--pin", default="m_sorted_tready")
    parser.add_argument("--fault", choices=("remove", "flip", "shift", "table"), default="flip")
    parser.add_argument("--table-shift", type=float, default=25.0, help="ps added to the setup tables by the table fault")
    parser.add_argument("--mode", choices=("func", "shift"), default="func", help="mode whose SS model the table fault moves")
    parser.add_argument("--db", help="routed block database, for the table fault")
    parser.add_argument("--spef", help="parasitics of the routed block, for the table fault")
    parser.add_argument("--feedthrough", default="feed_m6_r0_0", help="moved off its track by the shift fault")
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()
    if options.fault == "shift":
        return route_fault(options)
    if options.fault == "table":
        return table_fault(options)

    package = os.path.join(os.path.abspath(options.out), "package")
    os.makedirs(package, exist_ok=True)
    for suffix in (".v", "_ss.lib", "_ff.lib"):
        link = os.path.join(package, options.block + suffix)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(os.path.abspath(options.package), options.block + suffix), link)
    seed(os.path.join(options.package, options.block + ".lef"), os.path.join(package, options.block + ".lef"),
         options.pin, options.fault)

    # Parts that read the views only; the routed block is not needed here
    command = [sys.executable, os.path.join(SCRIPTS, "integration_check.py"), "--package", package,
               "--block", options.block, "--out", os.path.join(options.out, "check"),
               "--rules", options.rules, "--repo", options.repo, "--parts", "1,2,3"]
    status = subprocess.call(command)
    report = open(os.path.join(options.out, "check", "integration_report.txt")).read()

    if options.fault == "remove":
        expected = r"LEF: %s missing" % re.escape(options.pin)
    else:
        expected = r"LEF: %s is (INPUT|OUTPUT), netlist" % re.escape(options.pin)
    named = re.search(expected, report) is not None
    print("fault %s of %s: check exit status %d, fault named in the report: %s"
          % (options.fault, options.pin, status, "yes" if named else "no"))
    if status == 1 and named:
        print("fault case PASSED: the check failed on the seeded fault")
        return 0
    print("fault case FAILED: the check did not catch the seeded fault")
    return 1


def route_fault(options):
    # The card is routed over the package as it is, and one feedthrough is
    # moved two tracks off its reserved track after routing: part 5 must fail
    # on the router's checker and on the feedthrough's track
    environment = dict(os.environ)
    environment["INTEGRATION_SEED_SHIFT"] = options.feedthrough
    environment["INTEGRATION_THREADS"] = options.threads
    command = [sys.executable, os.path.join(SCRIPTS, "integration_check.py"), "--package", options.package,
               "--block", options.block, "--out", os.path.join(options.out, "check"),
               "--rules", options.rules, "--repo", options.repo, "--parts", "5"]
    status = subprocess.call(command, env=environment)
    report = open(os.path.join(options.out, "check", "integration_report.txt")).read()
    checker = re.search(r"FAIL: the router's checker over the routed card: [1-9]\d* violations", report) is not None
    track = re.search(r"off track: %s$" % re.escape(options.feedthrough), report, re.M) is not None
    print("fault shift of %s: check exit status %d, checker violations named: %s, feedthrough named off track: %s"
          % (options.feedthrough, status, "yes" if checker else "no", "yes" if track else "no"))
    if status == 1 and checker and track:
        print("fault case PASSED: the check failed on the seeded fault")
        return 0
    print("fault case FAILED: the check did not catch the seeded fault")
    return 1


if __name__ == "__main__":
    sys.exit(main())
